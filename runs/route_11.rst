Run route-11: release 1.2 of the one-lane block
===============================================

Route-11 is the one-lane block's build for release 1.2, the release that
carries both designs. On the flow content of ``77eea9d`` its sign-off run
ended SIGNOFF PASS for mudgee_rob (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable), and every project check on the
same ``final.odb`` passed. Its ``--record`` gives the one-lane rows of
runs/signoff.csv, and the release bars (``--release``) then passed in the
same build. An earlier final database of the build, at ``0b4d89f``,
had failed one item, the clock pin slew at tt (156.54 ps on 48 pins of two
south clock leaves); the ECO stage now splits such leaves (``dffd38d``,
``77eea9d``), and the final figure is 146 ps.

How it ran
----------

The checkout was made with an empty build folder at ``1057958`` and moved
forward with ``git pull`` as the stages were changed. A stage is redone
when the content of its inputs changes, so every stage that did not run
again at a later commit has the inputs of ``77eea9d``.

- Synthesis to placement at ``1057958``, 8 threads.
- The tree and global route at ``eddcf17``, 6 threads (the first pass at
  ``8184787`` is described in runs/cts_4.rst).
- Detailed route at ``6b53794``, 7 threads, and the ECO stage at
  ``6b53794`` and at ``e789689``. Both ECO passes stopped on
  ``check_placement`` (DPL-0033): the detailed route stage's own antenna
  repair had put a diode (``ANTENNA_1990``) against the tie cell
  ``banks/bank[2].macro/macro_60``, and that stage legalized nothing.
- Detailed route again at ``93b7692``, 7 threads. The stage's antenna rounds now
  legalize their diodes with a site of padding each (``bbaf2b8``), and the
  three rounds placed 203, 14 and 4 diodes with ``check_placement``
  passing. The stage ended with 0 markers after 37 minutes of routing and
  one net that still broke an antenna rule, which the ECO stage mends.
- The ECO stage at ``93b7692``, 7 threads. Its first round ended with every
  figure clean but one pin over the slew limit at ss,
  ``descriptor/macro/macro/addr1[6]`` at 0.52 ns, and the second round left
  it. The net is driven by ``descriptor/read_address_q[6]``, a
  ``sedfxtp_4`` (the largest scan flop) east of the descriptor macro, and
  its routed wire runs 226 um round the macro's south-east corner to the
  pin on the macro's south edge, with 0.057 pF of wire. The flop gives
  0.39 ns at its output, and repair, which judges the net by its Steiner
  estimate, left it alone in both rounds. The finish stage and the views
  ran, and the sign-off run was stopped.
- The ECO stage at ``0b4d89f``, 7 threads. From its second round on, the
  stage puts a repeater midway along the L-shaped way from the driver to
  each load still over the limit, on the side that keeps clear of the
  macros. The first round repeated the earlier one figure for figure (43
  and then 1 antenna nets, setup +0.478 ns at ss, hold +0.045 ns at ff).
  The second round placed ``descriptor/macro/eco_path_repeater43704`` at
  (825.24, 146.38) um, and ended with every figure clean.
- Finish and views at ``0b4d89f``, and ``make signoff`` at ``1ceb8a9``
  (``0b4d89f`` with the pending list emptied), 7 threads. The sign-off run
  failed ``clocks`` on the clock pin slew at tt, in the functional and the
  shift mode, and was stopped before DRC, goals, faults and record had
  ended. Lock, size, design, structure, equivalence, crossings, antenna,
  bench, placement, grid, coverage, parasitics, electrical (0 pins over the
  slew limit at ss), slack, corners, power, macros, gate-level runs,
  constraints, SDC, exceptions, routing, IR drop, mutants, RTL and LVS
  passed. The project's skew check at tt gave the same miss (0.157 ns).
- The cause: two local leaves of the south region,
  ``clk_core_south_1_2_2_leaf_0`` and ``clk_core_south_1_2_2_leaf_2``,
  ``clkbuf_16`` cells that the tree stage gave 24 registers each (its rule
  is 24 registers within 180 um), reach 0.152 and 0.157 ns at tt with 0.077
  and 0.075 pF of routed wire. The ECO stage now times its input at tt in
  a session of its own, with the kit's nominal RC rules, and splits each
  leaf whose register clock pins break the limit: a second ``clkbuf_16``,
  driven from the same net, takes the 12 registers on the far side of the
  median. On the routed database it listed these two leaves, and the split
  legalized with ``check_placement`` passing. Done after the stage's first
  estimate, the database edits stopped repair (EST-0104), so the split
  comes before it (``77eea9d``).
- The ECO stage again at ``77eea9d``, 7 threads. Its first round listed
  and split the two leaves, and ended with setup +0.478 ns at ss, hold
  +0.003 ns at ff and the one slow pin of before. The second round's own
  timing at tt of that result read a worst clock pin slew of 0.146 ns,
  with no leaf over the limit; it placed the path repeater at
  ``descriptor/macro/macro/addr1[6]`` and ended with every figure clean:
  setup +0.478 ns at ss, hold +0.045 ns at ff, 0 pins over the slew limit
  at ss. The finish stage ran, and the views at ss.
- Sign-off at ``003b300`` (the flow content of ``77eea9d``; only records
  changed between them). The sign-off run, ``signoff run
  signoff/mudgee_rob.toml -j 7 --record --out build/signoff/full``, was
  started by ``make -n signoff THREADS=7``: GNU make runs a recipe line
  that calls make even under ``-n``, and the sign-off recipe's line does.
  So the run itself is the one that ``make signoff`` makes, but make's
  prerequisite, the views, and the project checks in the same recipe did
  not run under it. They then ran as plain targets: ``make views
  THREADS=1`` wrote the tt and ff views again (the ss view was already of
  this database), and ``make -k skew-check-final scan-shift-final
  reset-xcheck floorplan-check THREADS=7`` ran the project checks, which
  is the rest of the ``signoff`` recipe. The sign-off run took 56 minutes,
  DRC 3,362 s of it and LVS 1,860 s. Its console went to a filter, so its
  lines here are read from its ``report.json``.
- The release bars at ``4d0d64c``, which adds the run's recorded figures
  to runs/signoff.csv: ``signoff run signoff/mudgee_rob.toml --release -j
  7 --out build/signoff/release`` in the same build ended SIGNOFF PASS for
  mudgee_rob (30 passed; frozen, rebuilt, levels and faults not
  applicable), with ``record`` 21 of 21 items passed, in 56 minutes.

Figures
-------

The routed figures are the ECO stage's own, on ``6_2_route.odb`` and
``7_eco.odb`` with the SPEF that it extracted. The final figures are the
skew check's on ``final.odb`` with the views' SPEF (``make
skew-check-final``). The macro pins use the SRAMs' typical-only view, so
the offsets and the capture margins are estimates.

==========================================  ================  ====================  ====================
figure                                      route-10 final    route-11 at 0b4d89f   route-11 at 77eea9d
==========================================  ================  ====================  ====================
clk_core insertion, ss / ff (ns)            3.346 / 1.330     3.394 / 1.342         3.394 / 1.341
unscheduled skew, ss / ff (ns)              0.541 / 0.230     0.455 / 0.190         0.532 / 0.245
``sram_read`` offset, ss / ff (ns)          +0.227 / +0.117   +0.304 / +0.129       +0.300 / +0.127
``sram_write`` offset, ss / ff (ns)         -0.013 / +0.001   -0.095 / -0.032       -0.098 / -0.033
worst capture margin, ss / ff (ns)          +0.164 / +0.052   +0.127 / +0.048       +0.127 / +0.048
clock pin slew at tt (ps)                   144.09            156.54 (fails)        146.0
==========================================  ================  ====================  ====================

The unscheduled skew at ss rose from 0.455 to 0.532 ns (at most 0.7) with
the split. Read with the skew check's own arrivals at ss on the final
database: the latest ordinary clk_core registers, at 3.190 to 3.194 ns,
are ``window_manager/state[*]`` on ``clk_core_south_1_2_2_leaf_2_split``,
the far half that the ECO gave a ``clkbuf_16`` of its own (12 registers);
the earliest, at 2.662 ns, are the descriptor's capture registers
``descriptor/read_data[*]``, which the capture rule holds early. The
arrivals before the split were not read at these sinks, so how much of the
0.077 ns comes from the clone's longer input wire is not known. The worst
clock pin slew at tt is now ``regs/ki[12]`` at 146 ps, on a leaf that the
split did not touch.

=================================  ================  ================
stage figure                       route-10          route-11
=================================  ================  ================
setup after the tree               -0.067            -0.175
setup on the global routes         -0.393            -0.379
hold at ff on the global routes    +0.052            +0.048
slew pins on the global routes     0                 0
routed setup, extracted            not read          +0.479
routed hold at ff, extracted       not read          +0.014
slow pins at ss, routed            not read          1
after the ECO: setup / hold        not read          +0.478 / +0.045
after the ECO: slow pins at ss     0                 0
=================================  ================  ================

The riser from the port to the read channel ran straight north through its
gap on the global routes (guides at x 1,559 to 1,573 um), as in route-10.

Sign-off at ``77eea9d``'s flow content, from its ``report.json``: SIGNOFF
PASS, every check passing or not applicable.

=============================================  ==========================================
item                                           figure
=============================================  ==========================================
setup slack, func, ss / tt / ff                +0.477 / +3.733 / +4.433 ns
hold slack, func, ss / tt / ff                 +0.241 / +0.094 / +0.041 ns
setup and hold slack, shift, worst             +19.571 / +0.041 ns
slew at ss                                     0 pins over, worst 0.481 ns (bank 1 ``addr1[3]``)
clock pin slew at tt                           146 ps, 0 of 5,945 pins over
port skew, func / shift, ss                    0.129 / 0.301 ns
static IR drop, the worse rail (VSS)           0.32% (5.79 mV)
power on the workload run, tt                  132.7 mW
cell area, wire                                608,425 um2; 3.215 m
wire, met1 / met2 / met3 / met4                1.317 / 1.077 / 0.671 / 0.150 m
routing markers, antennas, DRC, LVS            0, 0 nets, pass, pass
=============================================  ==========================================

Project checks on the same ``final.odb``: the skew check passed at ss, ff
and tt (clk_stor, clk_dac and clk_reg at most 1.852 ns of insertion and
0.078 ns of skew at ss); hold cells 115, 0.17% of standard cell area;
scan shift through all eight chains (1,138 flops in each clk_core chain,
600 in each clk_stor chain, 71 and 122), 27,824 bits checked, none wrong;
the reset X check 50 checks passing; the floorplan check with every rule
holding.

``runs/route_11_skew_table_ss.tsv`` and ``runs/route_11_skew_table_ff.tsv``
are the tables that ``make skew-check-final`` wrote on the final database
at ``77eea9d``'s flow content. ``runs/route_11_routed.png`` is drawn from
that run's ``final.def``, ``runs/route_11_congestion.png`` from its
``6_1_grt.odb`` (global route at ``eddcf17``).

.. image:: route_11_routed.png

.. image:: route_11_congestion.png

Not checked
-----------

The build did not start from an empty folder at its final commit: the
stages ran at the commits above, and the stamps kept what had not changed.
No second build of one commit was run, so the run's repeatability from
placement on rests on runs/repeat_1.rst and on the ECO's first round,
which repeated.
