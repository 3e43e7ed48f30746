Run route-12: the one-lane block on the mended RTL
=================================================

Route-12 builds ``mudgee_rob`` from the RTL that mends the register
acknowledge in a core reset, the range of ``SETPOINT`` and the core reset's
crossings into running logic (``2d8b756``; the design review, rows E1 to
E4). It began from an empty build folder in a clean checkout of
``2d8b756``, side by side with the derivative's build (run lanes2-3) in the
same checkout. Its sign-off run on the first final database failed one
item, the capacitance on one macro output, and every other check and every
project check passed. The ECO stage now buffers such outputs (``841ff46``),
and the build was taken on from its ECO stage with it. **On that final
database the sign-off ended SIGNOFF PASS for mudgee_rob** (29 passed;
frozen, rebuilt, levels, faults and record not applicable), and every
project check passed. Its ``--record`` gives the one-lane rows of
runs/signoff.csv. The ECO stage changed four more times for the
derivative (runs lanes2-3 and lanes2-4); each time the stage ran again
here and wrote the same ``7_eco.odb`` and ``final.odb`` byte for byte. At
``02a819d`` the sign-off and every project check passed again on that
database, and the release bars passed in this build at ``943af8d``.

How it ran
----------

``make views THREADS=6`` ran every stage from synthesis to the hand-off
views at ``2d8b756``. The checkout was then moved with ``git pull`` to
``9674374``, whose files under ``rtl/``, ``flow/`` and ``constraints/``
differ from ``2d8b756`` only in flow/ci_checks.tcl, which no stage reads,
and ``make views`` found every stage up to date. ``make signoff THREADS=6``
ran the sign-off with ``--record`` and the project's checks at that
commit. The machine was shared with the derivative's build at 7 threads
and with bench, sweep and CI runs.

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC, 2026-12-26)
   * - synthesis, floorplan, power grid, scan flops
     - 11:35
   * - global placement (timing-driven)
     - 11:39
   * - scan stitch and placement
     - 12:06
   * - clock trees
     - 12:09
   * - global route
     - 12:12
   * - detailed route
     - 12:34
   * - ECO, two rounds
     - 13:30
   * - finish and views
     - 14:14 to 14:18
   * - sign-off and the project's checks
     - 14:29 to 15:07 (the sign-off's DRC alone took 35 minutes)

- Synthesis: 49,728 cells, 4,555 clk_core flops in four chains of 1,138
  or 1,139, 1,201 clk_stor flops in two of 600 or 601, 71 on clk_dac and
  124 on clk_reg (the chains follow the longest-chain rule, as before).
- Placement: setup -1.040 ns at ss on the global routes before the tree,
  as the stage expects before repair after the tree.
- Clock trees: the ``sram_read`` offsets built at +0.294 to +0.336 ns at
  ss and +0.112 to +0.131 ns at ff, the ``sram_write`` offsets within
  0.15 ns of 0.
- Global route: no overflow, 331 row repeaters, setup -0.264 ns at ss and
  hold +0.047 ns at ff on the global routes, 0 slow pins.
- Detailed route: 0 markers after 28 minutes, three antenna rounds on 74,
  7 and 1 nets, one net left for the ECO stage; 56 minutes in all.
- ECO: the first round read setup +0.413 ns at ss, hold -0.030 ns at ff
  and 2 pins over the slew limit at ss on the extracted wires, and ended
  with +0.412 ns, +0.038 ns and one pin at the limit, ``place40653/A``
  (0.50 ns), a placement buffer on the riser at x 1,562 um below the bank
  rows. The second round put ``eco_path_repeater44158`` at (1,562.3, 956)
  um for it and ended with every figure clean: setup +0.412 ns at ss,
  hold +0.053 ns at ff, 0 slow pins. No clock leaf was over the pin slew
  limit at tt (0.146 and 0.148 ns in the two rounds), so none was split.

Sign-off of the first final database
------------------------------------

``make signoff THREADS=6`` at ``9674374`` ended SIGNOFF FAIL for mudgee_rob:
28 checks passed, electrical failed, and frozen, rebuilt, levels, faults and
record were not applicable (record wrote 19 figures and compared none).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 608 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst descriptor/macro/macro/dout1[9] 27.66 fF (at most 27.56)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst descriptor/macro/macro/dout1[9] 27.66 fF (at most 27.56)

The pin drives ``net5453``: a ``buf_4`` repeater from global route
(``wire42931``) about 100 um north-east of the pin, and an antenna diode
beside that repeater. The ECO stage's own extraction and
``report_check_types -max_capacitance -violators`` had left the pin clean.
Read with the views' ss SPEF, the timer gives the same 27.657 fF against
27.56 fF and a slack of -0.097 fF, which ``report_check_types -verbose``
prints and the violator list and ``sta::max_capacitance_violation_count``
leave out. The stage now compares each macro output's extracted load with
its view's limit itself, and buffers those above 97% of it beside the pin.
On this database that finds the one pin, and no other output lies above 90%.

=============================================  ==========================================
item                                           figure
=============================================  ==========================================
setup slack, func, ss / tt / ff                +0.412 / +4.206 / +4.725 ns
hold slack, func, ss / tt / ff                 +0.262 / +0.113 / +0.050 ns
setup and hold slack, shift, worst             +20.467 / +0.050 ns
clock pin slew at tt                           146.2 ps
port skew                                      0.310 ns
static IR drop                                 0.32% (5.85 mV)
power on the workload run, tt                  133.1 mW
cell area, wire                                610,711 um2; 3.210 m
wire, met1 / met2 / met3 / met4                1.311 / 1.078 / 0.674 / 0.146 m
coverage, mutants                              99.58% lines, 98.84% branches; 28 of 30, control 20 of 20
routing markers, DRC, LVS                      0, pass, pass
=============================================  ==========================================

The project's checks on the same database all passed. The skew check at ss
gave clk_core insertion 3.393 ns and unscheduled skew 0.545 ns, ``sram_read``
+0.306 ns and ``sram_write`` -0.057 ns, and capture margins from +0.128 ns
(bank 2) to +0.250 ns (the descriptor). At ff the figures were 1.326 ns,
0.206 ns, +0.128 and -0.017 ns, and margins from +0.049 ns. The check also
passed at tt. The hold cells were 116 cells, 0.17% of the cell area. The
scan shift through all eight chains (1,139, 1,139, 1,139, 1,138, 601, 600,
71 and 124 flops) checked 27,848 bits, none wrong. The reset X check
passed its 50 checks, and every floorplan rule held.

Taken on at ``841ff46``
-----------------------

``make views THREADS=6`` at ``841ff46`` redid the ECO stage, finish and the
views from the routed database (15:10 to 15:58). The first round put
``eco_output_buffer44142`` beside bank 3's ``dout1[26]`` (27.03 fF on the
routed wires) and ended with the descriptor's ``dout1[9]`` above the share,
with the antenna diode that its own round had added, and one slow pin. The
second round put ``eco_output_buffer44159`` at (506.78, 530.21) um beside
``dout1[9]`` (27.66 fF) and the path repeater of the first build, and ended
with every figure clean: setup +0.412 ns at ss, hold +0.053 ns at ff, 0
slow pins, 0 loaded macro outputs.

At ``4a0a622``, which empties the list of open items and changes no stage
input, ``signoff run signoff/mudgee_rob.toml -j 6 --record`` ran beside
``make -k skew-check-final scan-shift-final reset-xcheck floorplan-check
THREADS=3``, the two halves of ``make signoff``'s recipe, from 15:58 to
16:33 (DRC 32 minutes).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1916 s
   SIGNOFF PASS mudgee_rob: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================================  ==========================================
item                                           figure
=============================================  ==========================================
setup slack, func, ss / tt / ff                +0.412 / +4.203 / +4.723 ns
hold slack, func, ss / tt / ff                 +0.262 / +0.112 / +0.050 ns
setup and hold slack, shift, worst             +20.463 / +0.050 ns
slew at ss                                     0 pins over, worst 0.443 ns (bank 7 ``addr0[1]``)
clock pin slew at tt                           146.2 ps
port skew, func / shift, ss                    0.118 / 0.309 ns
static IR drop                                 0.32% (5.85 mV)
power on the workload run, tt                  133.1 mW
cell area, wire                                610,723 um2; 3.210 m
wire, met1 / met2 / met3 / met4                1.311 / 1.078 / 0.675 / 0.146 m
coverage, mutants                              99.58% lines, 98.84% branches; 28 of 30, control 20 of 20
routing markers, DRC, LVS                      0, pass, pass
=============================================  ==========================================

The project's checks on the same database all passed. The skew check at ss
gave clk_core insertion 3.394 ns and unscheduled skew 0.545 ns,
``sram_read`` +0.310 ns and ``sram_write`` -0.057 ns, and capture margins
from +0.128 ns (bank 2). At ff it gave 1.330 ns, 0.202 ns, +0.129 and
-0.017 ns, and margins from +0.049 ns. At tt the clock pin slew was 0.148
ns at the descriptor's ``clk1``. The hold cells were 116, 0.17% of the cell
area. The scan shift checked 27,848 bits, none wrong, the reset X check
passed its 50 checks, and every floorplan rule held.
``runs/route_12_skew_table_ss.tsv`` and ``runs/route_12_skew_table_ff.tsv``
are the tables that the skew check wrote on this database.

``runs/route_12_routed.png`` is drawn from the run's last ``final.def`` and
``runs/route_12_congestion.png`` from its ``6_1_grt.odb``.

.. image:: route_12_routed.png

.. image:: route_12_congestion.png

Taken on for the derivative's ECO changes
-----------------------------------------

The ECO stage changed at ``af7dead`` (a stronger driver for a clock net
with one load over the pin slew limit at tt), at ``f338dca`` (a register on
an inner net of the tree builder is hung on a leaf below) and at
``2987882`` (a first round that ends worse only in slow pins or loaded
macro outputs starts the second round). At each commit ``make views
THREADS=6`` ran the ECO stage, finish and the views again. The clock leaf
step listed no net, the new step moved no register, and both rounds ended
clean or better as before, so none of the new branches acted: ``7_eco.odb``
and ``final.odb`` had the same MD5 sums as at ``841ff46``
(``093e511e...`` and ``426c5e33...``). The GDS differs only by the time
that the writer stamps into it.

At ``af7dead`` ``make signoff THREADS=6`` ran the sign-off with ``--record``
and the project's checks again, from 18:00 to 18:36, beside the
derivative's sign-off. It ended SIGNOFF PASS for mudgee_rob (29 passed;
frozen, rebuilt, levels, faults and record not applicable), its
``--record`` left runs/signoff.csv unchanged, and every project check
passed with the figures above.

At ``65ac901`` the stage gained a step that quickens a macro clock pin
late at ss over the tree stage's insertion guard (run lanes2-4). ``make
views THREADS=6`` ran the ECO stage, finish and the views again from 22:59
to 23:55. The step found no pin over the guard, and both files kept the
same MD5 sums. ``make signoff THREADS=6`` at ``02a819d``, from 23:56 to
00:49, ended SIGNOFF PASS for mudgee_rob (29 passed) with runs/signoff.csv
unchanged, and every project check passed with the same figures. At
``146d006``, whose ECO stage also reads the shared tree procedures, the
stage ran again from 01:44 to 02:31 and wrote the same files once more.

Release bars
------------

At ``943af8d``, whose runs/signoff.csv holds the rows that the sign-off at
``02a819d`` recorded, ``signoff run signoff/mudgee_rob.toml --release -j 6
--out build/signoff/release`` ran in this build from 00:49 to 01:35,
beside the derivative's release run (DRC 46 minutes).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2739 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mudgee_rob: 30 passed; not applicable: frozen, rebuilt, levels, faults

The same bars had passed on the same database at ``2987882``.

At ``2987882``, whose runs/signoff.csv holds the rows that the sign-off
recorded, ``signoff run signoff/mudgee_rob.toml --release -j 6 --out
build/signoff/release`` ran in this build from 20:24 to 21:08, beside the
derivative's sign-off (DRC 44 minutes).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2658 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mudgee_rob: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked
-----------

- The run started at ``2d8b756``. Between it and ``65ac901`` no stage
  input changed but the ECO stage's scripts, which redid the ECO stage and
  what follows, and flow/ci_checks.tcl, which no stage reads.
- No second build of one commit was run.
