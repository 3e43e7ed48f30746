Run lanes2-4: the descriptor's read clock under the insertion limit
===================================================================

Lanes2-4 continues run lanes2-3 in the same checkout and build folder,
from its routed database. Lanes2-3 ended SIGNOFF PASS, but the project's
skew check read a clk_core insertion delay of 3.552 ns at ss at the
descriptor's ``clk1``, against the specification's 3.5 ns. The ECO stage
now quickens a macro clock pin that is late at ss. With it, the sign-off at
``02a819d`` ended **SIGNOFF PASS for mudgee_rob_lanes2** (30 passed), every
project check passed with an insertion delay of 3.451 ns, and the release
bars passed at ``943af8d``.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC, 2026-12-26 and 27)
   * - ECO at ``8648bf8`` (stopped, no trial within the guards)
     - 22:47 to 22:58
   * - ECO, finish and views at ``65ac901``, 8 threads
     - 22:59 to 23:43, beside route-12's ECO
   * - sign-off and the project's checks at ``02a819d``
     - 23:44 to 00:49 (DRC 55 minutes)
   * - release bars at ``943af8d``
     - 00:49 to 01:43, beside route-12's

Cause and fix
-------------

The tree stage gives each macro clock pin up to three delay cells and rates
each choice against the pin's offset, the capture rule at ss and ff, and an
insertion guard of 3.45 ns at ss. For the descriptor's ``clk1`` no choice
met both guards, and the best left ``clkdlybuf4s25_1`` and
``clkdlybuf4s50_1`` ahead of the pin. The ECO's leaf step later moved the
second cell to ``clkdlybuf4s50_2`` for the pin's slew at tt, which added
0.035 ns at ss.

``8648bf8`` added a step to the ECO stage, after the leaf step. For each
macro clock pin whose late arrival at ss on the round's extracted wires
lies over the insertion guard, the delay cell ahead of the pin's driver is
tried in each clock delay and buffer master, and the one that leaves the
most room to both guards is kept. The pin's driver keeps its master, so the
pin's slew at tt does not change. With the tree stage's capture guard of
50 ps no trial qualified, and the run was stopped:

.. code-block:: text

   quicken_read_clocks: descriptor/macro/macro/clk1 late at 3.514 ns at ss, capture margin +0.075 ns, 1 cells ahead of its driver
   quicken_read_clocks:   clk_core_descriptor_macro_macro_clk1_cell1_cell as clkdlybuf4s18_1: 3.383 ns at ss, capture margin +0.040 ns
   quicken_read_clocks:   clk_core_descriptor_macro_macro_clk1_cell1_cell as clkdlybuf4s25_2: 3.477 ns at ss, capture margin +0.065 ns
   quicken_read_clocks: WARNING: no trial brings descriptor/macro/macro/clk1 within both guards, its cells stay

The tree stage's guard allows for a whole route, and at the ECO only the
changed nets are routed again. Lanes2-3's own figures show the error of the
round's timing against the final database for this pin: 3.514 to 3.552 ns at
ss and +0.075 to +0.086 ns of capture margin at ff. ``65ac901`` keeps the
insertion guard and sets the step's capture guard to 20 ps. The first round
then swapped the first cell to ``clkdlybuf4s18_1``, ended with every figure
clean after two antenna rounds (setup +0.413 ns at ss, hold +0.043 ns at
ff, 0 slow pins, no loaded macro output, 2,236 nets rerouted, 36 minutes),
and needed no second round. On route-12's routed database the step found
no pin over the guard, and that stage wrote the same ``7_eco.odb`` and
``final.odb`` again, byte for byte.

==========================================  ==============  ==============
descriptor ``clk1``                         lanes2-3        lanes2-4
==========================================  ==============  ==============
first and second delay cell                 ``s25_1``,      ``s18_1``,
                                            ``s50_2``       ``s50_2``
nominal arrival at ss                       3.383 ns        3.287 ns
capture margin, ss and ff                   +0.381, +0.086  +0.260, +0.052
clk_core insertion delay, ss                3.552 ns        3.451 ns
==========================================  ==============  ==============

At ``146d006``, whose ECO stage also reads the shared tree procedures,
``make views-lanes2 THREADS=8`` ran the ECO stage, finish and the views
again from 01:44 to 02:21, and wrote the same ``7_eco.odb`` and
``final.odb``, byte for byte (MD5 ``3e1dea5c...`` and ``47f6cceb...``).

The step's trial read 3.383 ns at ss for the pin's late arrival and the
final database 0.068 ns more, against 0.038 ns for the same pin in
lanes2-3, so the 50 ps guard on insertion delay is kept.

Sign-off
--------

``make signoff-lanes2 THREADS=8`` at ``02a819d`` ran the sign-off with
``--record`` and then the project's checks, beside the one-lane sign-off.

.. code-block:: text

   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed, 3328 s
   SIGNOFF PASS mudgee_rob_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, record

=============================================  ==========================================
item                                           figure
=============================================  ==========================================
setup slack, func, ss / tt / ff                +0.413 / +4.278 / +4.783 ns
hold slack, func, ss / tt / ff                 +0.249 / +0.089 / +0.034 ns
setup and hold slack, shift, worst             +20.555 / +0.034 ns
slew at ss                                     0 pins over, worst 0.438 ns (descriptor ``addr1[0]``)
clock pin slew at tt                           142.37 ps
port skew, func / shift, ss                    0.208 / 0.272 ns
static IR drop                                 0.39% (7.11 mV)
power on the workload run, tt                  158.7 mW
cell area, wire                                830,449 um2; 4.079 m
wire, met1 / met2 / met3 / met4                1.653 / 1.376 / 0.850 / 0.200 m
coverage, mutants                              99.60% lines, 98.87% branches; 26 of 30, control 20 of 20
routing markers, DRC, LVS                      0, pass, pass
=============================================  ==========================================

The project's checks on the same database all passed:

- Skew check: clk_core insertion delay 3.451 ns at ss and 1.342 ns at ff,
  unscheduled skew 0.493 and 0.227 ns, ``sram_read`` offset +0.309 and
  +0.137 ns, ``sram_write`` -0.077 and -0.013 ns, worst capture margins
  +0.124 ns at ss and +0.047 ns at ff (``banks/bank[6]``), clock pin slew
  0.142 ns at tt. ``runs/lanes2_4_skew_table_ss.tsv`` and
  ``runs/lanes2_4_skew_table_ff.tsv`` are the tables that it wrote.
- Hold cells: 80, 0.09% of the cell area.
- The scan shift through all eight chains checked 29,336 bits, none wrong;
  the reset X check passed its 50 checks, and every floorplan rule held.

The mutant draw leaves the same four alive as in lanes2-3. The two in
lane 1 need data that the locked runs do not give (tb/README.rst, Lane 1
data of the two-lane build).

``runs/lanes2_4_routed.png`` is drawn from ``final.def``. The global route
is lanes2-3's, whose congestion map is ``runs/lanes2_3_congestion.png``.

.. image:: lanes2_4_routed.png

Release bars
------------

At ``943af8d``, whose runs/signoff.csv holds the recorded rows,
``signoff run signoff/mudgee_rob_lanes2.toml --release -j 8 --out
build/lanes2/signoff/release`` ran in this build from 00:49 to 01:43,
beside the one-lane release run (DRC 52 minutes).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3138 s
   PASS  faults       2 of 2 items passed, 110 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mudgee_rob_lanes2: 31 passed; not applicable: frozen, rebuilt, levels

Not checked
-----------

- The ECO step's choice rests on the round's own timing of its input's
  wires. The guards allow for the differences seen on this pin (0.068 ns at
  ss on the late arrival), and were not derived over more pins.
- The capture margin of the descriptor's read clock at ff is +0.052 ns,
  and the worst of the nine macros +0.047 ns (bank 6). Both rest on the
  SRAMs' typical-only view and are estimates.
