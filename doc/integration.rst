Mudgee-ROB integration notes
============================

Mudgee-ROB is one flat hard block, ``mudgee_rob``, in sky130hd, with nine
SRAM macros inside and four asynchronous clocks. The instrument carries two,
one per channel. This page gives what you need to place it on the chip and
connect it. The ports and registers are specified in the interface
specification, and the timing and floorplan behind the figures here in the
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - clock port
     - source
     - edge
     - use
   * - ``clk_core``
     - the instrument clock generator
     - south, middle
     - core clock
   * - ``clk_stor``
     - the storage interface
     - west
     - storage stream
   * - ``clk_dac``
     - the DAC interface
     - east
     - DAC output
   * - ``clk_reg``
     - the register bus
     - south
     - register port

The frequencies are listed in the interface specification, Ports. The four
clocks are asynchronous to one another, and every path between them inside
the block is a bounded crossing. In scan shift mode your clock controller
drives all four ports from the 20 MHz scan clock. The block has no clock
mux, and no clock leaves it.

Resets
------

The resets ``rst_core_n``, ``rst_stor_n``, ``rst_dac_n`` and ``rst_reg_n``
are active low, may be asserted asynchronously, and are released through a
synchronizer inside the block, in their own domain. Each sits beside its
clock on the same edge. Hold each reset low for at least 8 cycles of its own
clock, and keep that clock running while the reset is low, since the block's
FIFO flush and synchronizers need its edges. Any domain can be reset alone,
and the interface specification, Reset of one domain, gives what that does.
With ``test_mode`` high the reset synchronizers are bypassed, so the resets
act directly during test.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 9 11 48 32

   * - edge
     - clock
     - ports
     - budget outside the block
   * - west
     - clk_stor
     - ``stor_tdata[63:0]``, ``stor_tvalid``, ``stor_tlast`` in,
       ``stor_tready`` out
     - 6.0 ns in, 6.0 ns out
   * - east
     - clk_dac
     - ``dac_sample0[31:0]``, ``dac_sample1[31:0]``, ``dac_valid`` out
     - 8.1 ns out
   * - south
     - clk_reg
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]`` in,
       ``reg_rdata[31:0]``, ``reg_ack`` out
     - 16 ns each way
   * - south
     - clk_core
     - ``ctl_start`` in, ``ctl_status[7:0]`` out
     - 5.7 ns each way
   * - south
     - scan clocks
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]`` in, ``scan_out[7:0]``
       out
     - 20% of the clock period each way

Every port is timed on the rising edge of its clock. A budget is the time
that the chip may take outside the block, counted from the mean clock
arrival at the block's port registers. The block's own clock insertion delay
comes on top of it, as seen from the clock port, and its Liberty views
include that delay. The budgets assume that a ``sky130_fd_sc_hd__buf_4``
drives each input and that each output sees 10 fF. Every output comes
straight from a register, and the DAC output budget allows for the DAC
interface block on the far side of the die.

Register handshake
------------------

The register port uses a four-phase handshake on ``clk_reg``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid and hold
them until ``reg_ack`` rises, then lower ``reg_req``, and you may start the
next access once ``reg_ack`` is low again. The registers live on clk_core,
so an access takes a few cycles of each clock, and ``reg_ack`` never rises
while the core is in reset. The interface specification, Register port,
gives the sequence and the register map.

Scan
----

The block is fully scanned in eight chains, from ``scan_in[i]`` to
``scan_out[i]``. No chain mixes clock domains, and the specification, Scan
and clock gating, gives how the chains are allotted to the domains.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - low
     - low
     - the four functional clocks
   * - scan shift
     - high while shifting
     - high
     - the 20 MHz scan clock on every clock port

``scan_en`` also drives the test enable of the clock gates, so every gated
register shifts. Scan shift is the only test mode that the block times.

Power
-----

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``, with its pins
on the met5 straps of its grid. Every standard cell and every SRAM
(``vccd1`` and ``vssd1``) connects to them. The grid uses met4 and met5 and
signals stay on met1 to met4. Connect your grid to the block's met5 straps,
and route no chip signal across the block on met1 to met4.

The block holds its static IR drop within 3% of the supply on each rail, at
the workload's power plus 4 mW for each SRAM. That 3% is the block's own
share of the chip's drop budget. Your grid's drop up to the block's straps
comes on top of it and must fit in the rest of the chip's budget. The
block's power from the workload run is kept in the run records.

Hand-off views
--------------

The Makefile builds these views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the routed and filled layout, SRAM cells included
   * - LEF
     - the abstract, with pins on their edges, supply pins on met5 and
       obstructions on met1 to met4
   * - Liberty
     - one timing view for each corner (ss_100C_1v60, tt_025C_1v80,
       ff_n40C_1v95), each written with only its own corner loaded
   * - netlist
     - the Verilog netlist of the routed block
   * - SPEF
     - the extracted parasitics, for each RC corner
   * - SDC
     - one for each mode, functional and scan shift

The SRAMs have a typical timing view only, so the Liberty views' figures on
paths through the macros are estimates at ss and ff.

Not yet provided
----------------

``make views`` builds the views above from a clean checkout. The block is
not signed off, and the README lists what is open. No test patterns are
provided.
