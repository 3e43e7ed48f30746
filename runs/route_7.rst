Run route-7: repeaters on the wires that cross a bank row
=========================================================

This run takes the one open class of route-6, slew at ss, and fixes it at
its cause. All stages ran at 8 threads.

- Synthesis to the clock trees: the build of route-6 (a clean checkout of
  commit ``e9c8402``), copied into a clean checkout of commit ``a9c5bd0``.
  The stamps found no change in the inputs of any stage up to the clock
  trees, so only global route and what follows ran again, by
  ``make signoff``.
- The first sign-off of that build ended SIGNOFF FAIL on names, not on
  the design: ``insert_buffer`` had given each row repeater and its output
  net one name, so the netlist did not compile in Yosys or Icarus (rtl,
  structure, equiv, crossings, power, ir and gatesim could not run, and the
  scan shift on ``final.v`` failed to compile), and the SPEF reader took
  those nets' nodes for pins of the repeaters (199 nets without parasitics,
  STA-1652). The finish stage now renames such a net with the suffix
  ``_net`` (200 nets here). The checkout moved to commit ``5402e0c``, which
  changes the finish stage and the pending list only, and ``make signoff``
  ran the finish stage, the views, ``signoff run`` and the project's own
  checks again on the same routed database.

Figures on paths through the SRAMs rest on their typical-only view and are
estimates. ``runs/routed.png`` (from ``final.def``) and
``runs/congestion.png`` (from ``6_1_grt.odb``) are drawn from this run, and
``runs/route_7_skew_table_ss.tsv`` and ``runs/route_7_skew_table_ff.tsv``
are copies of its skew tables.

The cause
---------

Route-6 signed off 97 pins over the 0.5 ns slew limit at ss, on 20 nets.
A script outside the repository read ``final.odb`` of route-6 with the
sign-off SPEF at ss and walked the stored wires of those nets:

.. code-block:: text

   net         driver     pins (um)                 routed wire
   net42189    clkbuf_8   (965,1535) -> (959,1978)  met1 314  met2 499  met4 14
   net42204    clkbuf_8   (985,1538) -> (980,1970)  met1 325  met2 523  met4 14
   net42134    clkbuf_8   -> bank[7] write_word[7]  met1 337  met2 563, 11 diodes
   bank[4] din0[30] net    buf_12  (102,1570) -> (401,1961)  met1 381  met2 429, 11 diodes

The banks obstruct met1 and met2 over 99.5% of their area, met3 over 96.7%
and met4 over 97.8% (the OBS shapes of the SRAM view). A wire from one side
of a bank row to the other therefore leaves its straight line, runs to a
60 um gap between banks or to the west corridor, crosses the 416.5 um of
the row there, mostly on met2, and comes back. ``net42189`` has pins 443
um apart and 813 um of met1 and met2, with 1.42 kOhm and 167 fF in the
sign-off SPEF. Every one of the 20 nets crosses a row this way, the write
data of the north banks among them: their write registers stand in the
read channel, and their ``din0`` pins face the band north of the row. The
``buf_12`` into a bank ``din0`` pin that route-6 listed as 62 um away is
one of them: 906 um of wire from the channel round to the pin.

The repair after global route saw these nets at 0.33 to 0.45 ns on the
routed estimates. With the estimates' layer resistance scaled by 1.5, 2
and 3 (capacitance by 1.1, 1.1 and 1.15) on route-6's global routes, 7, 22
and 72 nets read over 0.5 ns; at 3 times, 17 of the 20 read over 0.45 ns,
but two that sign-off read at 0.56 ns stayed at 0.42 and 0.44 ns, so a
calibrated estimate alone would not find them all. Repair
cannot split such a wire either: its buffer falls on the straight line over
the macro, and legalization moves it back to the row's edge. With
``-max_wire_length`` at 350 um on the clock tree database, 47 nets still
had a load more than 450 um from their driver, and the four of them looked
at each crossed a row.

The fix
-------

The global route stage now puts a repeater on each slow crossing wire
(``flow/row_repeaters.tcl``). After the first repair on the global routes,
for each signal net off the clock network whose driver lies on one side of
a bank row and some of whose loads lie beyond the row's middle on the
other, a pin on a bank's far face included, and whose worst slew at those
loads is 0.28 ns or more at ss on the routed estimates, it puts a ``buf_8``
in the gap or corridor that the shortest way round takes. The repeater
stands at the height that halves the wire, kept to the middle two thirds of
the row, the repeaters of one gap spread evenly over that height, and it
drives the far loads. The new net is checked again without the floor, so a
wire that crosses both rows gets a repeater in each. The step runs inside
an incremental global route, and the setup, hold and diode repairs follow
it. The floor of 0.28 ns follows from route-6: its 20 nets had estimates of
0.33 ns or more, and extraction read such nets up to 1.7 times their
estimates.

Two earlier forms were tried and not kept:

.. list-table::
   :header-rows: 1

   * - run
     - form
     - result
   * - grt-9
     - a repeater at mid height on every crossing wire, ahead of global
       route (294 repeaters)
     - the router was still in overflow after 49 extra iterations (route-6
       needed 14) and then dropped the wide-wire rule of a clk_core net;
       stopped
   * - grt-10
     - probes: the same with far-face pins counted (664 repeaters), and
       routes without extra iterations
     - still in overflow after 44 extra iterations; the first pattern route
       had 28,640 units of overflow without repeaters, 37,642 with the 294
       of grt-9 and 38,008 with them spread
   * - grt-11
     - the kept form, with the repeaters made by raw database edits
     - the setup repair after it stopped with EST-0104 (inconsistent
       parasitics state); the step now makes them with the resizer's
       ``insert_buffer``

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to the clock trees
     - those of route-6: 49,746 cells, utilization 47.8%
   * - global route
     - no overflow after 14 extra iterations, as in route-6; 251 row
       repeaters; setup WNS -0.128 ns and TNS -0.223 ns at ss, hold WNS
       +0.052 ns at ff; 1,712 antenna diodes (2,153 in route-6); no slew
       pin left on the estimates; 4 antenna nets; 25 minutes
   * - detailed route
     - 0 markers; antenna rounds on 89 and then 3 nets (259 and 6 diodes),
       ending with 0 markers and 0 antenna nets; 46 minutes
   * - finish (second pass)
     - 200 nets renamed apart from their repeaters; GDS with all 9 macros

Sign-off
--------

``signoff run`` on the second finish pass ended **SIGNOFF OPEN**: 27
checks passed and electrical was open under its pending row.

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - setup slack at ss, tt, ff (func)
     - +0.571, +4.146, +4.686 ns
     - +0.570, +4.157, +4.693 ns
   * - hold slack at ss, tt, ff (func)
     - +0.262, +0.089, +0.033 ns
     - +0.264, +0.090, +0.033 ns
   * - setup and hold slack in shift, worst
     - +20.329 and +0.033 ns
     - +20.323 and +0.033 ns
   * - clock pin slew at tt
     - 144.37 ps
     - 143.88 ps, at most 150
   * - port skew, worst in func
     - 0.179 ns
     - 0.141 ns (clk_core at ss), at most 0.5
   * - slew at ss
     - 97 pins over 0.5 ns, worst 0.595 ns
     - **15 pins over**, worst 0.547 ns at ``ANTENNA_1424/DIODE`` and
       ``banks/bank[2].write_gate/gate_8/SCE``
   * - capacitance and fanout
     - no pin over
     - no pin over
   * - static IR drop, VDD and VSS
     - 0.33% and 0.33%
     - 0.33% (5.91 mV) and 0.33% (5.95 mV), at most 3%
   * - power on the workload run, tt, with 4 mW for each SRAM
     - 134.2 mW
     - 134.4 mW
   * - DRC, LVS, antennas, routing, equivalence, gate-level runs,
       crossings, bench, coverage, mutants
     - pass
     - pass

The 15 slow pins were read again from ``final.odb`` with the finish
stage's ss SPEF by the same script outside the repository. They lie on
five nets at 0.50 to 0.54 ns, which the repairs after global route left at
0.34 to 0.45 ns on the routed estimates:

- ``net42537``, a ``buf_16`` at the south edge of the south row driving the
  enables of seven bank write clock gates, three of them in the channel,
  with four antenna diodes and about 1,200 um of wire: a crossing that
  took no repeater, whose estimate on the final global routes, diodes
  included, is 0.43 ns (its estimate when the repeaters were placed was not
  recorded);
- ``reader/net30936`` and ``net39410``, ``buf_4`` drivers with pins 320 to
  350 um apart and about 500 um of routed wire each;
- ``net42154``, a ``clkbuf_8`` net that runs round the descriptor macro,
  which the step does not treat as an obstacle;
- ``banks/bank[5].macro/net43040``, from a buffer standing in a gap to a
  pin on the bank's far face; the step only looks at drivers outside the
  row.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
   * - clk_core insertion delay (at most 3.5 ns)
     - 3.341 ns
     - 1.325 ns
   * - clk_core unscheduled skew (at most 0.7 ns)
     - 0.509 ns
     - 0.206 ns
   * - ``sram_read`` offset (+0.2 within 0.25)
     - +0.229 ns
     - +0.120 ns
   * - ``sram_write`` offset (0 within 0.25)
     - -0.028 ns
     - -0.003 ns
   * - capture rule, worst margin of nine macros
     - +0.164 ns (``banks/bank[3]``)
     - +0.052 ns (``descriptor``)

The other clocks' insertion delays were at most 1.876 ns at ss (clk_stor),
and their skews at most 0.126 ns. The skew check passed at tt with a clock
pin slew of 0.144 ns. The hold buffers took 0.13% of the cell area (88
cells). The scan shift on ``final.v`` checked
29,312 bits with none wrong, the reset X check passed its 50 checks, and
the floorplan check held every rule. ``make signoff`` ended with status 0.

ECO on the routed database (run eco-4)
--------------------------------------

The ECO stage, still outside the chain, ran on a copy of route-7's
``6_2_route.odb`` at 6 threads (``flow/eco.tcl`` of ``a9c5bd0``), in 42
minutes. Its own count of slew pins at ss, on its extraction, fell from 15
to 3; repair found 174 slew violations with its 20% margin and added 43
buffers and resized 116 cells, setup stayed at +0.568 ns and hold at ff
went from +0.049 to +0.050 ns. The detailed route of 2,269 nets ended with
no marker, and two antenna rounds (40 nets, then 1) left none. Its SPEF
read, though, warned that nodes of the nets named like their repeaters were
not found (STA-1652), since the rename now in the finish stage came later,
so its counts leave those nets out. The ECO stage is to be run again on a
database with distinct names before it joins the chain.

Next steps
----------

- Name the repeaters' nets apart at the source (``-net_name`` different
  from ``-buffer_name``), so that no later stage needs the rename.
- Count a driver that stands in a gap, and the descriptor macro, in the
  crossing rule.
- Repair the slew after the antenna diodes with the crossing nets' ratio
  in mind, or bring the ECO stage into the chain to repair the last nets on
  the extracted wires.


