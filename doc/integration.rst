Mudgee-ROB integration notes
============================

Mudgee-ROB is one flat hard block, ``mudgee_rob``, in sky130hd, with nine
SRAM macros inside and four asynchronous clocks. The instrument carries two
engines, one per channel, so your chip holds two instances of the block.
Each instance has its own pins, register port and scan chains, and nothing
inside the block ties the two together. The ports and registers are specified in the interface
specification, and the timing and floorplan behind the figures here in the
specification.

Two designs are described here, both built from the mended RTL of commit
``2d8b756`` on the flow content of commit ``65ac901``, side by side in one
checkout begun with an empty build folder. The one-lane block
``mudgee_rob`` serves the instrument's 61.44 MSps grade, and its build is
run route-12: its sign-off ended SIGNOFF PASS, every project check passed,
and its release bars passed. The two-lane derivative ``mudgee_rob_lanes2``
serves the 122.88 MSps grade, and its build is run lanes2-4: its sign-off
ended SIGNOFF PASS, every project check passed, and its release bars
passed. The README gives the state of each. Release 1.2 (commit ``77eea9d``, runs route-11 and
lanes2-2) has the same outlines, pins and clocks on the RTL before the
mend, and release 1.1, commit ``0a0cd37`` (run route-10), has the one-lane
outline and pins with other scan chains. Figures on this page come from
route-12 and lanes2-4 unless a figure names another.

Outline and pins
----------------

The one-lane die is 3,053.02 x 2,042.72 um, and its core runs from
(10.12, 10.88) to (3,042.90, 2,031.84) um. The derivative's die is
3,118.80 x 2,086.24 um, with its core from (10.12, 10.88) to (3,108.68,
2,075.36) um. No pin lies on the north edge. Signal pins are 0.3 x 0.8 um,
on met3 on the west and east edges and on met2 on the south edge. Each bus
runs in bit order with bit 0 first, from south to north on the west and
east edges and from west to east on the south edge. Positions are pin
centres in um, from the lower left corner of the die, as read from
``final.odb`` of runs route-12 and lanes2-4.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 21 21

   * - edge
     - layer
     - pins, in order
     - position, ``mudgee_rob``
     - position, ``mudgee_rob_lanes2``
   * - west
     - met3
     - ``stor_tdata[63:0]``, ``stor_tvalid``, ``clk_stor``, ``rst_stor_n``,
       ``stor_tlast``, ``stor_tready``
     - y from 396.1 to 581.1, ``clk_stor`` at 572.9
     - y from 417.9 to 602.8, ``clk_stor`` at 594.7
   * - east
     - met3
     - ``dac_sample0[31:0]``, ``dac_valid``, ``clk_dac``, ``rst_dac_n``,
       ``dac_sample1[31:0]``
     - y from 398.8 to 578.3, ``clk_dac`` at 488.6
     - y from 420.6 to 600.1, ``clk_dac`` at 510.3
   * - south, west end
     - met2
     - ``scan_in[4]``, ``scan_out[4]``, ``scan_in[5]``, ``scan_out[5]``
       (one lane); ``scan_in[5]``, ``scan_out[5]`` (two lanes)
     - x 160.3 to 168.6
     - x 160.3 and 163.1
   * - south, middle
     - met2
     - ``scan_in[7]``, ``scan_out[7]``, ``reg_wdata[31:0]``,
       ``reg_addr[7:0]``, ``reg_we``, ``reg_req``, ``clk_reg``,
       ``rst_reg_n``, ``reg_ack``, ``reg_rdata[31:0]``, ``clk_core``,
       ``rst_core_n``, ``ctl_start``, ``ctl_status[7:0]``, ``scan_en``,
       ``test_mode``, then ``scan_in[i]`` and ``scan_out[i]`` for the
       clk_core chains (0 to 3, or 0 to 4 with two lanes)
     - x from 1,303.0 to 1,587.2, ``clk_reg`` at 1,424.4, ``clk_core`` at
       1,526.5
     - x from 1,335.6 to 1,625.4, ``clk_reg`` at 1,457.0, ``clk_core`` at
       1,559.2
   * - south, east end
     - met2
     - ``scan_in[6]``, ``scan_out[6]``
     - x 2,892.7 and 2,895.5
     - x 2,958.5 and 2,961.2

``dac_sample1`` is held at 0 in the one-lane build, and its pins stay in the
outline for the two-lane derivative.

The supply pins are the met5 straps described under Power.

Clocks
------

Each clock enters on the edge of its interface and is buffered inside the
block. The block has no clock mux, generates no clock and sends none out.
Treat the four clocks as asynchronous to one another at the top, because
every path between them inside the block is a bounded crossing.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 18 18 18

   * - clock port
     - source
     - period (ns)
     - entry
     - insertion delay and skew at ss, ff, ``mudgee_rob`` (run route-12)
     - the same, ``mudgee_rob_lanes2`` (run lanes2-4)
   * - ``clk_core``
     - the instrument clock generator
     - 12.698
     - south, met2
     - 3.394 and 0.545 ns, 1.330 and 0.202 ns
     - 3.451 and 0.493 ns, 1.342 and 0.227 ns
   * - ``clk_stor``
     - the storage interface
     - 13.333
     - west, met3
     - 1.842 and 0.111 ns, 0.721 and 0.043 ns
     - 1.815 and 0.089 ns, 0.707 and 0.032 ns
   * - ``clk_dac``
     - the DAC interface
     - 16.276
     - east, met3
     - 1.223 and 0.020 ns, 0.483 and 0.009 ns
     - 1.049 and 0.019 ns, 0.404 and 0.010 ns
   * - ``clk_reg``
     - the register bus
     - 40.0
     - south, met2
     - 1.097 and 0.025 ns, 0.420 and 0.014 ns
     - 1.341 and 0.029 ns, 0.525 and 0.011 ns

The targets are at most 3.5 ns of insertion delay on every clock, and at
most 0.7 ns of unscheduled skew on clk_core and 0.6 ns on the others. The
two designs meet them at ss and ff. The clk_core insertion delay includes
the scheduled offsets of the macro clocks. The clock pin slew at tt was
146.2 ps for one lane and 142.37 ps for two, against at most 150 ps.
The clk_stor, clk_dac and clk_reg ports each drive a chain of clock
inverters from beside the pin to the root of their tree.
The Liberty views include the insertion delay of each clock.

In scan shift mode your clock controller drives all four clock ports from
the 20 MHz scan clock, as described under Scan.

Resets
------

The resets ``rst_core_n``, ``rst_stor_n``, ``rst_dac_n`` and ``rst_reg_n``
are active low and may be asserted asynchronously. Each is released through
a synchronizer of its own domain and sits beside its clock on the same edge.
Hold each reset low for at least 8 cycles of its own clock, and keep that
clock running while the reset is low, because the FIFO flushes and the
synchronizers need its edges.

At power-up, start the four clocks, hold the four resets low, and release
them together or in any order. The block needs no order, because each
asynchronous FIFO finishes its flush only once both of its sides are out of
reset, and ``reg_ack`` never rises while the core is in reset. Then write
the registers and raise ``ctl_start``.

Any domain can also be reset alone, in the middle of traffic.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - ``rst_core_n``
     - The engine returns to idle with every register at its reset value and
       the counters cleared. Both FIFOs are flushed. ``stor_tready`` falls
       at the third rising edge of ``clk_stor`` after the fall (the fourth
       if the fall lies within a setup time of the first edge), and the
       block in transit then is discarded to its last beat, and nothing
       more. ``dac_valid`` falls within four ``clk_dac`` edges. A register
       access that the reset interrupts is carried out after it.
   * - ``rst_stor_n``
     - The ingress FIFO is flushed and ``stor_tready`` is low. The block
       that was being written is abandoned and played as missing, with zeros
       and fades. The window, the registers and playback carry on.
   * - ``rst_dac_n``
     - The output FIFO is flushed, and ``dac_valid`` and the samples are 0.
       Playback holds meanwhile and then resumes at the rate it had. The
       samples in the FIFO and the interpolator's pipeline are lost.
   * - ``rst_reg_n``
     - Only the register handshake is reset. A request that has not reached
       the core is lost, and the registers keep their values.

The interface specification, Reset of one domain, gives the exact outcomes.
With ``test_mode`` high the reset synchronizers are bypassed, so each reset
acts directly on its domain during test.

Ports and budgets
-----------------

Every port is timed on the rising edge of its clock. A budget is the time
that your chip may take outside the block, counted from the mean clock
arrival at the block's port registers. The block's own insertion delay comes
on top of it, as seen from the clock port. The budgets assume that a
``sky130_fd_sc_hd__buf_4`` drives each input and that each output sees
10 fF. Each output comes straight from a register, except ``dac_sample1``,
which is tied to 0 in this build, and ``scan_out``, which comes from the
last flop of its chain through a buffer.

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
     - ``dac_sample0[31:0]``, ``dac_valid`` out
     - 8.1 ns out, because the DAC interface block sits across the die
   * - east
     - none
     - ``dac_sample1[31:0]`` out
     - tied to 0 in this build, not timed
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
     - the chain's clock
     - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - 20% of the clock period each way (2.540 ns on clk_core, 2.667 ns on
       clk_stor, 3.256 ns on clk_dac, 8.0 ns on clk_reg, 10.0 ns in shift)
   * - south
     - every shift clock
     - ``scan_en`` in
     - 10.0 ns in shift, held low in functional operation
   * - south
     - none
     - ``test_mode`` in
     - static, low in functional operation and high in shift

DAC port at the 61.44 MSps grade
--------------------------------

With one lane the block delivers one sample on every rising edge of
``clk_dac``, carried on ``dac_sample0`` with ``dac_valid``. ``dac_sample1``
is held at zero in every state, reset included, so you may leave it
unconnected. The port stays on ``clk_dac`` itself and needs no divided clock
or phase output. In steady playback ``dac_valid`` is high on every edge. An
edge with ``dac_valid`` low while the engine plays is counted as an
underflow, as the interface specification, Output FIFO, describes.

Timing exceptions
-----------------

Each exception in the two SDC files is listed here with the reason you need
when you time the block at the top.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - exception
     - mode
     - reason
   * - ``scan_en`` and ``test_mode`` held at 0
     - functional
     - Functional operation keeps scan shift and the reset bypass off, so
       drive both low.
   * - ``test_mode`` held at 1
     - shift
     - The reset synchronizers are bypassed in test. ``scan_en`` is left
       free and timed.
   * - the four reset ports, at most 12.698 ns (50 ns in shift) to every
       register, latency ignored, no hold check
     - both
     - The resets are asynchronous. The bound brings an assertion to every
       synchronizer within one cycle of the fastest clock. Your reset needs
       a clean edge but no timing relation to any clock.
   * - synchronized crossings (Gray pointers, flush handshakes, register
       request and acknowledge), bounded by the launching clock's period,
       latency ignored, no hold check
     - both
     - The four clocks are asynchronous, and these signals pass two-stage
       synchronizers. Time no path between the clocks at the top.
   * - qualified data, bounded at 23.7 ns for the register command,
       77.5 ns for register read data, 23.7 ns for ingress FIFO entries and
       30.7 ns for output FIFO entries (97.2 ns each in shift), latency
       ignored, no hold check
     - both
     - Held data is captured one cycle after its qualifier leaves a
       two-stage synchronizer. Each bound is two capture periods less the
       skew limits of both clocks and the setup uncertainty, as derived in
       the specification, Crossing bounds.
   * - 10% derate on the SRAMs' own delays
     - both
     - The macros have a typical timing view only.
   * - maximum transition of 0.5 ns on the whole design
     - both
     - The SRAM view limits its address and mask pins to 0.04 ns, which no
       cell of the kit meets, so the view's limit for its other inputs holds
       them instead.

Note that the SDC files read the procedure ``at_mean_arrival`` from the
sign-off installation (``/opt/signoff/sdc.tcl``), which sets each port delay
against the mean clock arrival at the port registers. Your timer needs that
file, or an equivalent, to read them.

Register handshake
------------------

The register port uses a four-phase handshake on ``clk_reg``. You raise
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` valid and hold
them until ``reg_ack`` rises, then lower ``reg_req``, and you may start the
next access once ``reg_ack`` is low again. The registers live on clk_core,
so an access takes a few cycles of each clock. ``reg_ack`` never rises
while the core is in reset or leaving it, and an access that a core reset
interrupts waits and is carried out after the reset. The interface specification, Register port,
gives the sequence and the register map.

Scan
----

The block is fully scanned in eight chains, from ``scan_in[i]`` to
``scan_out[i]``, and no chain mixes clock domains. To shift, hold
``test_mode`` and ``scan_en`` high, hold the four resets high, and drive all
four clock ports from the 20 MHz scan clock. Change ``scan_in`` and read
``scan_out`` against the rising edge within the 10 ns budgets above.
``scan_en`` also drives the test enable of the clock gates, so every gated
register shifts. Scan shift is the only test mode that the block times, and
no test patterns are provided.

.. list-table::
   :header-rows: 1

   * - chain
     - ``mudgee_rob`` (run route-12)
     - ``mudgee_rob_lanes2`` (run lanes2-4)
   * - 0 to 3
     - clk_core, 1,139 flops in chains 0 to 2 and 1,138 in chain 3
     - clk_core, 1,178 flops each
   * - 4
     - clk_stor, 601 flops
     - clk_core, 1,177 flops
   * - 5
     - clk_stor, 600 flops
     - clk_stor, 1,201 flops
   * - 6
     - clk_dac, 71 flops
     - clk_dac, 103 flops
   * - 7
     - clk_reg, 124 flops
     - clk_reg, 124 flops

``reports/scan_chains.txt`` beside the database lists every chain's flops in
shift order. The specification, Scan and clock gating, gives both
allotments. Note that release 1.1 had five clk_core chains of 910 or 911
flops and one clk_stor chain of 1,200, so a test program written for it
must be changed for chains 4 and 5, whose ports moved to the west end of
the south edge, and chain 4's functional budget is now clk_stor's.

Power
-----

The block has one supply pair, ``VDD`` at 1.8 V and ``VSS``. Every standard
cell and every SRAM (``vccd1`` and ``vssd1``) connects to them. Rails on
met1 follow the rows, met4 straps of 1.6 um run north to south every
27.14 um, and met5 straps of 1.6 um run west to east every 27.2 um on each
net. The met5 straps are the block's supply pins, alternating 13.6 um
apart (strap centres) and each running the whole width of the core. The
one-lane block has 74 on VDD and 74 on VSS, from y = 24.48 to 2,023.68 um,
and the derivative 75 on VDD and 76 on VSS, from y = 24.48 to 2,064.48 um.
``signoff/power_sources.toml`` and
``signoff/mudgee_rob_lanes2.power_sources.toml`` list both ends of every
strap.

met5 is the top metal, so your grid meets the block's only at the two ends
of each strap, at the west and east edges of the core. Bring VDD and VSS to
both ends of every strap. Sign-off computes the static drop with the supply
fed at exactly those points. Note that the abstract's met5 obstruction also
covers the 10.12 um between each strap end and the die edge, so your router
must be allowed to reach the strap ends through it.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - power on the workload run, tt, with 4 mW for each SRAM
     - 133.1 mW for one ``mudgee_rob`` (run route-12), 158.7 mW for one
       ``mudgee_rob_lanes2`` (run lanes2-4)
   * - static IR drop, the worse rail, at that power
     - 0.32% (5.85 mV) for ``mudgee_rob`` (run route-12), 0.39% (7.11 mV) for
       ``mudgee_rob_lanes2``, at most 3%

The 3% is the block's own share of the chip's drop budget. Your grid's drop
up to the strap ends comes on top of it and must fit in the rest of the
chip's budget. Budget for two instances.

Keep-outs and routing layers
----------------------------

Inside the block, signals route on met1 to met4 and clocks on met3 and met4.
The grid uses met4 and met5. The abstract obstructs every layer from the
wells to met5 over the whole die but a strip of 10.6 um along its north
edge. Route no chip signal across the block, and connect to it only at its
pins.

Hand-off views
--------------

``make views`` builds these from the routed database, in ``build/flow/``
and ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - file
     - how it is made
   * - GDS
     - ``final.gds``
     - Streamed by KLayout from the filled ``final.def`` with the kit's cell
       and SRAM layouts. The finish stage checks that it holds every
       instance of the database, the nine SRAMs included, and no empty cell.
   * - abstract LEF
     - ``views/mudgee_rob.lef``
     - ``write_abstract_lef`` on ``final.odb``, with the signal pins on
       their edges, the supply pins on the met5 straps and every occupied
       layer obstructed.
   * - Liberty
     - ``views/mudgee_rob_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``,
       ``_ff_n40C_1v95.lib``
     - ``write_timing_model`` in one session per corner, with only that
       corner's cells and SPEF loaded and the functional SDC on propagated
       clocks. The SDC is read without its driving cells, which would
       otherwise be counted into every arc.
   * - netlist
     - ``final.v``, ``views/mudgee_rob_power.v``
     - Written from ``final.odb``. ``final.v`` leaves out the fill cells, and
       ``mudgee_rob_power.v`` holds every cell with its supply pins.
   * - SPEF
     - ``views/mudgee_rob_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``,
       ``_ff_n40C_1v95.spef``
     - Extracted from the routed wires with the kit's maximum, nominal and
       minimum RC rules for ss, tt and ff.
   * - SDC
     - ``views/mudgee_rob_func.sdc``, ``views/mudgee_rob_shift.sdc``
     - Copies of the functional and scan shift constraints.

The SRAMs have a typical timing view only. The Liberty views at ss and ff,
and every figure on this page on a path through the macros, rest on it and
are therefore estimates.

The two grades share the top module ``mudgee_rob``, and a library that held
both under that name would keep only one master. The derivative's views
therefore name the cell ``mudgee_rob_lanes2``: the GDS top cell, the LEF
``MACRO``, the Liberty cell and the netlist module. They are written to
``build/lanes2/flow/views/`` as ``mudgee_rob_lanes2.gds``,
``mudgee_rob_lanes2.lef``, ``mudgee_rob_lanes2_CORNER.lib``,
``mudgee_rob_lanes2.v``, ``mudgee_rob_lanes2_power.v``,
``mudgee_rob_lanes2_CORNER.spef`` and ``mudgee_rob_lanes2_MODE.sdc``. The
one-lane views keep the name ``mudgee_rob``. The constraints take the scan
chain allotment from ``ROB_LANES``, so each SDC copy sets it in its first
lines, and your timer needs no further setting to read them.

Two grades
----------

The one-lane block ``mudgee_rob`` and the two-lane derivative
``mudgee_rob_lanes2`` are built and signed off apart, each with its own
configuration, build folder and targets.

.. list-table::
   :header-rows: 1

   * - item
     - ``mudgee_rob``, 61.44 MSps
     - ``mudgee_rob_lanes2``, 122.88 MSps
   * - sign-off configuration
     - ``signoff/mudgee_rob.toml``
     - ``signoff/mudgee_rob_lanes2.toml``
   * - build folder
     - ``build/``
     - ``build/lanes2/``
   * - sign-off
     - ``make signoff``
     - ``make signoff-lanes2``
   * - flow stages
     - ``make synth`` to ``make views``
     - the same targets with ``-lanes2``
   * - die
     - 3,053.02 x 2,042.72 um
     - 3,118.80 x 2,086.24 um
   * - view and cell name
     - ``mudgee_rob``
     - ``mudgee_rob_lanes2``
   * - run on the mended RTL
     - route-12
     - lanes2-4

Both grades have the same ports, clocks and port budgets. The outline of the
derivative is derived from its own netlist and is given in the
specification, Frozen outline of the derivative. With two lanes the DAC
port presents a pair on every rising edge of ``clk_dac``, the earlier sample
on ``dac_sample0`` and the later on ``dac_sample1``, with ``dac_valid``.
``dac_sample1`` then comes from a register and has the same 8.1 ns budget
outside the block as ``dac_sample0``, and you must connect it.

Open items
----------

Both designs on the mended RTL are signed off with every project check,
and their release bars passed (runs route-12 and lanes2-4). The README
lists what is open, with the run and commit of each figure. The layout
figures on this page are from runs route-12 and lanes2-4.
