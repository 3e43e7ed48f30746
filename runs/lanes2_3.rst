Run lanes2-3: the derivative on the mended RTL
==============================================

Lanes2-3 builds ``mudgee_rob_lanes2`` from the mended RTL of ``2d8b756``,
from an empty build folder in the clean checkout that also holds run
route-12, with ``make views-lanes2 THREADS=7`` beside the one-lane build.
It has not reached sign-off yet.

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

The ECO stage that follows detailed route is that of ``841ff46``, with the
buffers beside loaded macro outputs (run route-12).
