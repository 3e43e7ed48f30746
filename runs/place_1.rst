Run place-1: corridor blockage, supplies and enable flops
=========================================================

The first run through placement stopped in the legalizer.

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (1316).
   [ERROR DPL-0033] detailed placement checks failed.

The 1,316 cells named were all taps in the west corridor, rows 355 to 720.
The floorplan had put a partial blockage (``create_blockage -max_density
30``) over the corridor. Global placement honoured it (1.8% of the corridor
filled), but the legalizer's check counts every cell under a partial
blockage as out of its row. The corridor now carries a soft blockage like
the gaps between banks. Global placement then keeps logic out of it, and
the legalizer may still use it for buffers.

The same database failed the two checks that CI runs, each on a fault of
the flow.

.. code-block:: text

   flow-ci: FAIL place54363/VPWR is not on VDD
   flow-ci: 84584 failures
     FAIL  242 pins on their interface's edge: {clk_core on inside, not south} ...
     pass  4649 scan flops, 0 plain flops

- Timing-driven global placement inserts buffers after the power grid stage
  joined every supply pin, and left 21,146 buffers with open supplies. Both
  placement stages now run ``global_connect`` after every step that adds
  cells.
- ``place_pin`` centres a pin on the die edge, so half of each pin lay
  outside the die. Pins are now placed with ``-force_to_die_boundary``.
- Synthesis had mapped 3,310 flops to the enable flop ``edfxtp_1``, which the
  scan stage did not recognise, and the check did not count as a plain flop
  either. The scan stage now swaps enable flops for ``sedfxtp`` and the check
  counts them. The scan stage swapped 4,649 flops before and 7,959 after.

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - after the fixes (place-2)
   * - setup WNS at ss after global placement
     - -0.655 ns
     - -0.963 ns
   * - setup TNS at ss after global placement
     - -21.6 ns
     - -35.0 ns
   * - scan flops
     - 4,649
     - 7,959

The enable flops' scan twin is slower, which accounts for the worse slack
after global placement.
