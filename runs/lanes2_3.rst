Run lanes2-3: the derivative on the mended RTL
==============================================

Lanes2-3 builds ``mudgee_rob_lanes2`` from the mended RTL of ``2d8b756``,
from an empty build folder in the clean checkout that also holds run
route-12, with ``make views-lanes2 THREADS=7`` beside the one-lane build.
On the flow content of ``2987882`` its sign-off ended **SIGNOFF PASS for
mudgee_rob_lanes2** (30 passed; frozen, rebuilt, levels and record not
applicable), and its ``--record`` gives the derivative's rows of
runs/signoff.csv. **One project check failed**: the skew check reads a
clk_core insertion delay of 3.552 ns at ss against the specification's
3.5 ns, at the descriptor's ``clk1``. Every other project check passed,
and the release bars passed at ``506a97f`` (31 passed).

.. list-table::
   :header-rows: 1

   * - stage
     - start (UTC, 2026-12-26)
   * - synthesis, floorplan, power grid, scan flops
     - 11:35
   * - global placement (timing-driven)
     - 11:39
   * - scan stitch and placement
     - 12:23
   * - clock trees
     - 12:26
   * - global route
     - 12:32
   * - detailed route
     - 14:33
   * - ECO at ``841ff46`` (stopped)
     - 15:39
   * - ECO, finish and views at ``af7dead``, 8 threads
     - 17:12 to 17:36
   * - sign-off at ``af7dead`` (failed port skew)
     - 18:00 to 18:35
   * - ECO, finish and views at ``f338dca`` (first round dropped)
     - 18:39 to 19:10
   * - ECO, finish and views at ``2987882``
     - 19:11 to 20:09, beside route-12's ECO
   * - sign-off and the project's checks at ``2987882``
     - 20:24 to 21:25 (DRC 52 minutes)
   * - release bars at ``506a97f``
     - 21:19 to 22:12

- Synthesis: 70,680 cells, 5,889 clk_core flops in five chains of 1,177 or
  1,178, and one chain each of 1,201, 103 and 124 flops on the other
  domains, by the longest-chain rule.
- Floorplan: the frozen outline, 48.0% expected utilization with taps.
- Placement: setup -1.117 ns at ss after global placement and -1.270 ns on
  the global routes before the tree.
- Global route: two hours at 7 threads on the shared machine, no overflow,
  248 row repeaters, setup -0.226 ns at ss and hold +0.041 ns at ff on the
  global routes, 0 slow pins, 2 nets still breaking an antenna rule for
  the later stages.
- Detailed route: 0 markers, three antenna rounds, 0 nets breaking an
  antenna rule, 65 minutes.

ECO stage
---------

At ``841ff46`` the ECO stage read, on the extracted routed wires, setup
+0.410 ns at ss, hold +0.029 ns at ff, 2 pins over the slew limit at ss
and no loaded macro output. Its clock leaf step read a worst clock pin
slew of 0.199 ns at tt on two nets over the 0.150 ns limit,
``clknet_2_0__leaf_clk_stor`` and
``clk_core_descriptor_macro_macro_clk1_cell0``. The leaf split needs
several loads, so the stage stopped:

.. code-block:: text

   Error: eco.tcl, 187 split_clock_leaves: clk_core_descriptor_macro_macro_clk1_cell0 has no driver or too few loads

A probe on the routed database with the stage's tt SPEF read the two nets:

- ``clk_core_descriptor_macro_macro_clk1_cell0`` joins a
  ``clkdlybuf4s50_1``, the second of two delay cells that the tree stage put
  ahead of the descriptor's ``clk1``, to that pin 22 um away. The pin read
  0.161 ns at tt. With ``clkdlybuf4s50_2`` swapped in on the same wires it
  read 0.105 ns, and its arrival moved by -0.010 ns at tt and +0.042 ns at
  ss (3.408 to 3.450 ns on the tt wires).
- ``clknet_2_0__leaf_clk_stor``, a level-2 net of the tree builder's
  clk_stor tree, drives ten leaf buffers, a dummy load and one register,
  the storage port register ``ingress/beat_data[19]``, 170 um west of the
  ``clkbuf_16`` driver. Every pin of the net read 0.198 to 0.199 ns at tt,
  the driver's output among them.

``af7dead`` gave the stage a step for a net with one load: its driver takes
the next drive strength of its own family. The stage then strengthened the
descriptor's cell to ``clkdlybuf4s50_2`` and split the clk_stor net, a
second ``clkbuf_16`` taking 6 of its 12 loads. The round ended with every
figure clean (setup +0.413 ns at ss, hold +0.041 ns at ff, 0 slow pins, no
loaded macro output) in 19 minutes. Its sign-off ended SIGNOFF FAIL on one
item, with every other check passed:

.. code-block:: text

   FAIL  clocks       27 of 28 items passed, 456 s
           fail port_skew/func/ss_100C_1v60/clk_stor: 0.51399 ns (at most 0.5), ingress/beat_data[19]$_DFF_P_/CLK at 1.172, mean 1.686; 1 of 68 port registers over

With half the loads, the split net's driver sped up, and the register on it
came 0.514 ns ahead of the port registers' mean at ss. The project's checks
on that database passed. ``f338dca`` hangs a register that the tree builder
left on one of its inner nets on the leaf net below whose driver lies
nearest, and the split leaves alone a listed net with no register left.
The stage then moved ``ingress/beat_data[19]`` to ``clknet_leaf_1_clk_stor``,
whose driver stands 79.6 um away, strengthened the descriptor's cell and
left the clk_stor net as it was. But its second antenna round routed the
descriptor's ``dout1[31]`` anew with a diode and lifted guides, to 35.8 fF
at ss against the pin's 27.56 fF limit, so the round ended worse in loaded
macro outputs (1, was 0), and the stage kept the routed database as its
result. ``2987882`` lets such a round start the second round, whose output
buffers take on that pin.

At ``2987882`` the first round repeated the round of ``f338dca`` up to its
figures (setup +0.413 ns at ss, hold +0.041 ns at ff, 0 slow pins, one
loaded macro output) and started the second. The second round's clock leaf
step read a worst clock pin slew of 0.142 ns at tt with no net over the
limit. It put ``eco_output_buffer61009`` at (644.82, 530.21) um beside the
descriptor's ``dout1[31]`` (35.79 fF of 27.56), rerouted 6 nets and ended
with every figure clean: setup +0.413 ns at ss, hold +0.048 ns at ff, 0
slow pins and no loaded macro output, 0 markers and 0 antenna nets.

Sign-off
--------

``make signoff-lanes2 THREADS=8`` at ``2987882`` ran the sign-off with
``--record`` and then the project's checks, beside the one-lane release
run.

.. code-block:: text

   PASS  clocks       28 of 28 items passed
   PASS  drc          3 of 3 items passed, 3108 s
   SIGNOFF PASS mudgee_rob_lanes2: 30 passed; not applicable: frozen, rebuilt, levels, record

=============================================  ==========================================
item                                           figure
=============================================  ==========================================
setup slack, func, ss / tt / ff                +0.412 / +4.221 / +4.749 ns
hold slack, func, ss / tt / ff                 +0.249 / +0.097 / +0.037 ns
setup and hold slack, shift, worst             +20.435 / +0.037 ns
slew at ss                                     0 pins over, worst 0.424 ns (bank 7 ``addr0[7]``)
clock pin slew at tt                           142.37 ps
port skew, func / shift, ss                    0.209 / 0.273 ns (clk_stor 0.036 ns)
static IR drop                                 0.39% (7.11 mV)
power on the workload run, tt                  158.7 mW
cell area, wire                                830,497 um2; 4.079 m
wire, met1 / met2 / met3 / met4                1.654 / 1.376 / 0.848 / 0.200 m
coverage, mutants                              99.60% lines, 98.87% branches; 26 of 30, control 20 of 20
routing markers, DRC, LVS                      0, pass, pass
=============================================  ==========================================

The mutant draw at two lanes leaves four alive: the descriptor queue's
and the core reset's ``test_mode`` mutant of the one-lane draw, bit 35 of
the reader's ``history`` read stuck at 1 in ``reader.taps[5].held``, and a
term of the second lane's sum tree stuck at 1 in
``farrow.second_lane.lane1.g_sum[5]``. The last two have no test yet.

The project's checks on the same database:

- The skew check failed at ss on the insertion delay, and passed
  everything else at ss, ff and tt:

  .. code-block:: text

     FAIL  clk_core insertion delay 3.552 ns, at most 3.5 (5907 sinks)

  The latest sink is the descriptor's ``clk1``, whose nominal arrival is
  3.383 ns, +0.499 ns above the ordinary registers (the ``sram_read``
  group's mean is +0.317 ns against +0.2 within 0.25). Its capture margin
  is +0.381 ns at ss and +0.086 ns at ff. The tree stage had already rated
  this pin over its insertion guard of 3.45 ns and under its capture
  guard at placement (rating 20.3 with two delay cells, the best of the
  masters that it tried), and the ECO's ``clkdlybuf4s50_2`` made it later
  still (see Open below).
  Unscheduled skew was 0.537 ns at ss and 0.229 ns at ff, the
  ``sram_read`` offset +0.317 and +0.139 ns, ``sram_write`` -0.077 and
  -0.013 ns, and the worst capture margins +0.116 ns at ss (bank 1) and
  +0.045 ns at ff (bank 1). The clock pin slew at tt was 0.142 ns.
  ``runs/lanes2_3_skew_table_ss.tsv`` and ``runs/lanes2_3_skew_table_ff.tsv``
  are the tables that it wrote.
- Hold cells: 82, 0.09% of the cell area.
- The scan shift through all eight chains (four of 1,178 flops, one of
  1,177, and 1,201, 103 and 124) checked 29,336 bits, none wrong; the
  reset X check passed its 50 checks, and every floorplan rule held.

``make signoff-lanes2`` therefore ended with an error (the skew check's
exit status).

``runs/lanes2_3_routed.png`` is drawn from the final ``final.def`` and
``runs/lanes2_3_congestion.png`` from ``6_1_grt.odb``.

.. image:: lanes2_3_routed.png

.. image:: lanes2_3_congestion.png

Release bars
------------

At ``506a97f``, whose runs/signoff.csv holds the recorded rows,
``signoff run signoff/mudgee_rob_lanes2.toml --release -j 8 --out
build/lanes2/signoff/release`` ran in this build from 21:19 to 22:12
(DRC 50 minutes), beside a CI dry run.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3006 s
   PASS  faults       2 of 2 items passed, 178 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS mudgee_rob_lanes2: 31 passed; not applicable: frozen, rebuilt, levels

The release bars do not run the project's checks, so the derivative stays
unreleased while its skew check fails.

Open
----

- The insertion delay at ss, 3.552 ns against 3.5. A probe on the final
  database with the views' SPEF, swapping masters in the timer alone,
  read the descriptor's ``clk1`` late arrival at ss and its arrival at ff:

  ======================================================  ===========  ===========
  first delay cell (``cell1``), second (``cell0``)        ss, late     ff, early
  ======================================================  ===========  ===========
  ``clkdlybuf4s25_1``, ``clkdlybuf4s50_2`` (as built)     3.552 ns     1.223 ns
  ``clkdlybuf4s25_1``, ``clkdlybuf4s50_1`` (tree stage)   3.517 ns     1.233 ns
  ``clkdlybuf4s18_1``, ``clkdlybuf4s50_2``                3.420 ns     1.188 ns
  ``clkdlybuf4s15_1``, ``clkdlybuf4s50_2``                3.399 ns     1.178 ns
  ======================================================  ===========  ===========

  So the pin was over the limit as the tree stage left it, and the stronger
  second cell added 0.035 ns. A ``clkdlybuf4s18_1`` first cell would give
  3.420 ns at ss and take about 0.035 ns of the capture margin at ff
  (+0.086 ns), leaving about +0.05 ns, with the pin's slew unchanged. No
  such step was written into the ECO stage or run. Run lanes2-4 added the
  step and met the limit (3.451 ns).
- The two mutants of the derivative's draw without a test.
