Run lanes2-2: release 1.2 of the derivative
===========================================

Lanes2-2 is the two-lane derivative's build for release 1.2, the release
that carries both designs. On the flow content of ``77eea9d``, the commit
of release 1.2, ``make signoff-lanes2 THREADS=8`` ended SIGNOFF PASS for
mudgee_rob_lanes2 (30 checks passed; frozen, rebuilt, levels and record not
applicable), and every project check on its ``final.odb`` passed. An
earlier sign-off of the same build, in the checkout at ``1ceb8a9`` (the
flow content of ``0b4d89f``), had ended SIGNOFF PASS as well; every figure
of the two ``report.json`` files is the same but the time of the RTL
simulation, and so are both skew tables. The release bars (``--release``) then
passed in the same build.

How it ran
----------

The checkout was made with an empty build folder at ``1136659`` and moved
forward with ``git pull``. A stage is redone when the content of its inputs
changes, so every stage that did not run again at a later commit has the
inputs of ``0b4d89f``.

- Synthesis to placement at ``1136659``, 8 threads. The placement's inputs
  are those of ``eddcf17`` and later.
- The tree and global route at ``eddcf17``, 8 threads. The global route
  stage took about 2 h 15 min, against about 50 min in lanes2-1, most of it
  in ``repair_timing -setup`` on the global routes (a stack sample showed
  the incremental router's congestion search under it) while route-11
  shared the machine.
- Detailed route at ``93b7692``, 8 threads: 0 markers after 45 minutes of
  routing, and three antenna rounds that placed and legalized 232, 18 and
  9 diodes, ending with 0 nets that break an antenna rule.
- The ECO stage at ``93b7692``, 8 threads. Its first round ended with every
  figure clean: setup +0.129 ns at ss, hold +0.042 ns at ff and no pin over
  the slew limit at ss, with 20 cells added and one antenna round on 46
  nets. Finish and views ran, and the sign-off run was stopped when the ECO
  stage changed for the one-lane block.
- The ECO stage again at ``0b4d89f``, whose change acts only from a second
  round on. Its one round repeated the earlier figure for figure.
- Finish and views at ``0b4d89f``. A first sign-off run at ``0b4d89f``
  failed ``electrical`` on its pending row alone (nothing failed under
  ``mudgee_rob_lanes2:electrical``) and was stopped; the list was emptied
  in ``1ceb8a9``, and ``make signoff-lanes2`` ran its sign-off and the
  project's checks at that commit, 8 threads.
- The ECO stage again at ``77eea9d``, 8 threads, since that commit gave
  the stage a step for the one-lane block: clock leaves whose register
  pins break the slew limit at tt are split. On this database the step
  listed no leaf (worst clock pin slew 0.143 ns at tt in the ECO's own
  timing), and the round repeated its figures (setup +0.129 ns at ss, hold
  +0.042 ns at ff, 0 slow pins). Finish and the views ran at ``77eea9d``.
- ``make signoff-lanes2 THREADS=8`` at ``003b300``, whose flow content is
  that of ``77eea9d`` (only records changed between them): the sign-off
  run took 68 minutes (DRC and LVS the longest), and the project's checks
  followed it in the same make.
- The release bars at ``4d0d64c``, whose runs/signoff.csv holds the
  recorded figures: ``signoff run signoff/mudgee_rob_lanes2.toml --release
  -j 8 --out build/lanes2/signoff/release`` in the same build ended
  SIGNOFF PASS for mudgee_rob_lanes2 (31 passed; frozen, rebuilt and levels
  not applicable), with ``record`` 21 of 21 items passed, in 77 minutes.

Figures
-------

The tree figures are the skew check's on ``5_cts.odb`` with placement
estimates, and the final ones on ``final.odb`` with the views' SPEF. The
macro pins use the SRAMs' typical-only view, so the offsets and the capture
margins are estimates.

==========================================  ================  ================  ================
figure                                      lanes2-1 final    lanes2-2 tree     lanes2-2 final
==========================================  ================  ================  ================
clk_core insertion, ss / ff (ns)            4.575 / 1.812     3.420 / 1.340     3.434 / 1.354
unscheduled skew, ss / ff (ns)              1.026 / 0.390     0.432 / 0.207     0.508 / 0.223
``sram_read`` offset, ss / ff (ns)          +0.525 / +0.228   +0.268 / +0.111   +0.275 / +0.122
``sram_write`` offset, ss / ff (ns)         -0.263 / -0.090   -0.076 / -0.017   -0.075 / -0.012
worst capture margin, ss / ff (ns)          +0.012 / -0.000   +0.125 / +0.021   +0.124 / +0.017
==========================================  ================  ================  ================

=================================  ================  ================
stage figure                       lanes2-1          lanes2-2
=================================  ================  ================
setup after the tree               -0.172            -0.175
setup on the global routes         -0.399            -0.287
hold at ff on the global routes    +0.012            +0.047
slew pins on the global routes     114               0
routed setup, extracted            not read          +0.131
routed hold at ff, extracted       not read          +0.033
after the ECO: setup / hold        not read          +0.129 / +0.042
after the ECO: slow pins at ss     68 (sign-off 67)  0
=================================  ================  ================

Sign-off and the project's checks on ``final.odb``, at ss unless marked:

=================================================  ==================  ==================
figure                                             lanes2-1            lanes2-2
=================================================  ==================  ==================
verdict                                            FAIL (electrical)   PASS
setup slack, func, ss / tt / ff (ns)               +0.274 / +3.805 /   +0.127 / +4.172 /
                                                   +4.485              +4.698
hold slack, func, ss / tt / ff (ns)                +0.238 / +0.075 /   +0.211 / +0.086 /
                                                   +0.026              +0.035
setup and hold slack, shift, worst (ns)            +19.639, +0.026     +20.442, +0.035
pins over the slew limit at ss, worst (ns)         67, 0.567           0, 0.439
clock pin slew at tt (ps)                          143.97              142.97
port skew, func, worst (ns)                        not read            0.144 (clk_core)
static IR drop, the worse rail                     0.42% (7.51 mV)     0.39% (7.05 mV)
power, workload run at tt (mW)                     165.5               159.0
cell area (um2)                                    837,742             829,403
wire, met1 / met2 / met3 / met4 (m)                1.671 / 1.375 /     1.667 / 1.370 /
                                                   0.862 / 0.194       0.854 / 0.192
routing markers, antenna nets, DRC, LVS            0, 0, pass, pass    0, 0, pass, pass
hold cells (project check)                         0.21% (190 cells)   0.10% (90 cells)
scan shift, final netlist                          29,312 bits, none   29,312 bits, none
                                                   wrong               wrong
reset X check, floorplan check                     pass, pass          pass, pass
=================================================  ==================  ==================

The derivative's capacity faults (admission a cycle late per block, one
block per 40 cycles) each failed the capacity run, as the configuration's
``[[fault]]`` entries require.

The riser ran straight north through its gap on the global routes (guides
at x 1,628 to 1,635 um), where in lanes2-1 the router took it round the
next gap to the east (run tree-1).

The region table of scripts/tree_units.tcl on the tree database puts the
latest units before their delay cells in the second Farrow lane (3.128 ns
at ss) and the output FIFO (2.886 ns), and the channel's units between
2.17 and 2.87 ns. The stage added 469 unit delay cells (257 in lanes2-1),
at most 15 on one net (``clk_core_channel_0_1_0``).

``runs/lanes2_2_skew_table_ss.tsv`` and ``runs/lanes2_2_skew_table_ff.tsv``
are copies of the skew check's tables at ``77eea9d``'s flow content (the
same as at ``1ceb8a9``). ``runs/lanes2_2_routed.png`` is drawn
from this run's ``final.def``, ``runs/lanes2_2_congestion.png`` from its
``6_1_grt.odb``, and the derivative's rows of ``runs/signoff.csv`` are this
run's ``--record`` (the run at ``003b300`` recorded the same figures and
left the file unchanged).

.. image:: lanes2_2_routed.png

.. image:: lanes2_2_congestion.png

Not checked
-----------

The build did not start from an empty folder at its final commit: the
stages ran at the commits above, and the stamps kept what had not changed.
No second build of one commit from an empty folder was run.
