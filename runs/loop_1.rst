Run loop-1: the rate loop's set point range and lowest usable ratio
====================================================================

Loop-1 runs the RTL in closed loop to choose the range of ``SETPOINT`` and
to find, for the reset and largest gains at each lane count, the lowest
``RATIO`` at which settled playback counts no underflow at any stored set
point. The linear model of the specification, Rate loop gains, gives only
the ratio at which a pole reaches -1, and every run at that ratio counted
underflows.

How it ran
----------

The harness is scripts/loop_sweep/loop_tb.sv, built with Verilator at one
and two lanes into ``build/loop_sweep``, and scripts/loop_sweep/run_sweep.py
runs it and writes the tables. Each run plays blocks in order with none
missing at the rated clocks (``clk_dac`` offset by the ppm given), writes
``RATIO``, ``RATE`` matched to it, ``KP``, ``KI`` and ``SETPOINT``, raises
``ctl_start``, lets the loop settle for 8,000 core cycles from the start of
playing, and then counts ``UNDERFLOW`` and the ``clk_dac`` edges without
an entry over the measured cycles. A run is clean only when both counts are
0. A run that loses a block (``MISSING`` or ``LATE`` above 0), stops
playing or prints no result line fails the sweep. All runs were on the RTL
of ``2d8b756`` (digest ``f8166ba1faef`` of ``rtl/``), 4 to 6 at once.

.. code-block:: text

   python3 scripts/loop_sweep/run_sweep.py                                  # set points, search, repeats, 2% scan
   python3 scripts/loop_sweep/run_sweep.py --measure 300000 lowest repeat fine
   python3 scripts/loop_sweep/run_sweep.py --measure 300000 bounds          # the stated bounds

Set point range
---------------

At ``RATIO`` 1.0 and the reset gains, and at ``RATIO`` 0.5275 and the
largest gains, every stored set point from 8 to 12 ran clean at -820, -300,
0, +300 and +820 ppm, with both lane counts (30,000 cycles measured). The
mean fill stayed within 0.08 of ``SETPOINT`` and the mean ``INC`` within
2e-5 of the ratio that ``RATE`` sets.

.. code-block:: text

   gains    RATIO   SETPOINT  fill per cycle, one lane   two lanes
   reset    1.0     8         6 to 9                     6 to 9
   reset    1.0     12        10 to 13                   10 to 13
   largest  0.5275  8         5 to 11                    5 to 11
   largest  0.5275  12        9 to 14                    9 to 14

On the RTL of release 1.2, with ``SETPOINT`` unclamped, a set point of 4
underflowed and one of 15 or more drove ``INC`` down without end (the
design review, row E2).

Lowest usable ratio
-------------------

Near the linear bound only ``SETPOINT`` 8 counted underflows. Underflows
come in narrow bands, and a band can be missed by a coarse grid: a first
search in 10% and 2% steps found the highest underflow at 0.0776, 0.0533,
0.2592 and 0.2262, and bounds stated 10% above those failed. The stated
bounds sweep on them ran 0.3158 with the largest gains and one lane and
counted 4 underflows, and the runner ended with status 1. ``SETPOINT`` 8 was
then run at 0 ppm on grids of 0.5% up to ``RATIO`` 0.6 and of 0.1% above
the highest underflow that they found, 300,000 cycles each.

.. code-block:: text

   gains    lanes  grids (RATIO, step)                     highest underflow
   reset    1      0.07-0.6 0.5%, 0.075-0.12 0.1%          0.0804 (1)
   reset    2      0.05-0.6 0.5%, 0.06-0.10 0.1%           0.0623 (2)
   largest  1      0.25-0.6 0.5%, 0.30-0.6 0.1% (in two)   0.343 (2)
   largest  2      0.20-0.6 0.5%, 0.28-0.45 0.1%           0.2907 (1)

With ``SETPOINT`` 10 the largest gains at one lane ran clean on the whole
0.5% grid from 0.25 to 0.6. The stated bounds lie about 10% above the
highest underflow: 0.089 and 0.069 for the reset gains, 0.38 and 0.32 for
the largest, at one and two lanes.

The stated bounds sweep then ran on them (``--measure 300000 bounds``,
1,122 s at 4 runs at once) and ended with status 0:

.. code-block:: text

   Stated bounds: every SETPOINT at the bound, SETPOINT 8 in steps of 0.5% above it
   reset gains, 1 lane(s), bound 0.089: 427 runs, 0 with underflow
   reset gains, 2 lane(s), bound 0.069: 478 runs, 0 with underflow
   largest gains, 1 lane(s), bound 0.38: 136 runs, 0 with underflow
   largest gains, 2 lane(s), bound 0.32: 171 runs, 0 with underflow

Each count holds the 45 runs at the bound (set points 8 to 12, -300, 0 and
+300 ppm, three start phases) and the steps of 0.5% above it to 0.6.

After these runs the harness took the register addresses and the lane
count from the bench's package instead of its own copies. The set point
sweep, built again with that change, gave the same table but for the wall
times; the other sweeps were not run again with it.

What was not run
----------------

- Only ``SETPOINT`` 8 ran on the dense grids, at 0 ppm and one start
  phase. The other set points ran at the bound itself and at ``RATIO`` 1.0
  and 0.5275.
- The dense grids ran from a scratch script with the grids above. The
  runner's ``dense`` sweep holds the same grids and ran only its first case
  before it was stopped to free the machine: the reset gains at one lane,
  902 runs, 62 with underflow, the highest at 0.0804, as above.
- No grid can show that no band lies between its steps, so the bounds
  carry a margin of about 10% and rest on the steps above.
- Gains between the reset and the largest values were not run.
