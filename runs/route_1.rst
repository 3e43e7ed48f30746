Run route-1: the frozen design routed, finished and signed off
==============================================================

This run took the placement of run place-6 through the clock tree of commit
``fafa739`` (run cts-3), global and detailed routing, fill, GDS and the
views, and then through a whole ``signoff run``. Its sign-off results are in
the README and in ``signoff/pending``.

Global and detailed route
-------------------------

Global routing left no overflow. Antenna repair placed 5,060 diodes and a
few jumpers, and left one net, which detailed routing repaired in its own
rounds. Detailed routing took 16 minutes at 8 threads and ended with no
marker.

.. code-block:: text

   global_route: no overflow after repair
   global_route: 1 nets break antenna rules after repair
   global_route: 5060 antenna diodes
   detail_route: 0 DRC markers after 16 minutes
   detail_route: round 1 of antenna repair on 61 nets
   detail_route: 0 DRC markers, 0 nets break antenna rules

Timing fell apart at global route
---------------------------------

The clock tree stage ended at -0.167 ns at ss with placement estimates. On
the global routes the slow corner read -2.544 ns (TNS -706.7 ns), and on the
extracted wires of the routed design -2.287 ns (TNS -552.6 ns), with hold at
ff -0.214 ns. The worst paths run from ``reader/entry3`` through the fade
gain of ``reader/fill`` into ``reader/history``, 13.0 ns of logic and wire
with three long-wire buffers, launched 0.9 ns late by the clk_core skew.

.. code-block:: text

   Startpoint: reader/entry3[0]$_DFF_P_
   Endpoint: reader/history[12][15]$_DFFE_PP_
     3.751    3.751   clock network delay (propagated)
                     16.763   data arrival time
     2.844   15.542   clock network delay (propagated)
                     -2.544   slack (VIOLATED)

The fade multiply and the history multiplexer share one cycle after the
read, which the placement estimate met by 0.11 ns. It needs a register
between them, an RTL change with this report as its reason, and a tree with
less skew at ss.

ECO
---

The ECO stage stopped in ``repair_timing`` on the routed database, first
with the wires estimated from the global routes and again with placement
estimates.

.. code-block:: text

   eco: before setup -2.287 ns (TNS -552.622) at ss, hold -0.214 ns at ff
   [WARNING RSZ-0075] makeBufferedNet failed for driver reader/entry3\[0\]$_DFF_P_/Q
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'reader/place37032/X'
     and net 'reader/net37031' at grid (1417950, 1535250): found route to 1 pins, expected 8

The finish stage therefore reads the detailed route directly, and the ECO is
kept apart from the chain to GDS. The hold misses at ff remain for it.

Sign-off
--------

A whole ``signoff run`` on ``final.odb`` and ``final.gds`` gave these
results. The crossings check failed in that run for want of ``[[crossing]]``
entries, and passed when run again with the entries now in the
configuration. The recorded run in ``runs/signoff.csv`` was made with them.

.. code-block:: text

   PASS  size, design, structure, bench, equiv, gatesim, coverage, mutants, rtl
   PASS  parasitics, corners, placement, grid, antenna, constrained, sdc, exceptions
   PASS  power, macros, routing, ir, lvs, drc, goals
   FAIL  electrical   slew/func/ss_100C_1v60: 1216 pins over; worst dac_reset/_4_/A 2.27 ns (at most 0.5)
   FAIL  slack        setup/func/ss_100C_1v60: -2.3165 ns, reader/entry3[0]$_DFF_P_/Q to reader/history[4][15]$_DFFE_PP_/D
   FAIL  slack        hold/func/ff_n40C_1v95: -0.23315 ns, banks/bank[4].write_word[3]$_DFF_P_/Q to banks/bank[4].macro/macro/din0[3]
   FAIL  clocks       slew/func/tt_025C_1v80: 541.28 ps (at most 150), banks/bank[1].write_word[31]$_DFF_P_/CLK; 96 of 7229 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
   * - setup slack at ss, tt, ff (func)
     - -2.316, +3.961, +4.543 ns
   * - hold slack at ss, tt, ff (func and shift)
     - -0.574, -0.385, -0.233 ns
   * - power on the workload run at tt
     - 162.2 mW
   * - static IR drop, VDD and VSS
     - 0.45% and 0.44% (8.1 mV)
   * - cell area, utilization as signoff counts it
     - 760,129 um2, 51.7%
   * - wire length
     - 3.84 m, 1.51 on met1, 1.25 on met2, 0.87 on met3, 0.21 on met4

The project's own checks ran on the same database with the extracted SPEF
of each corner. The skew check failed at ss and passed at ff, the hold
buffers took 0.24% of the cell area, the scan shift passed on ``final.v``
with 29,264 bits and none wrong, and the reset X check and floorplan check
passed. ``runs/route_1_skew_schedule.tsv`` holds each group's achieved
latency at both corners, and ``runs/route_1_paths.txt`` the worst path of
each group.
