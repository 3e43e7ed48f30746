Run lanes2-3: the derivative on the mended RTL
==============================================

Lanes2-3 builds ``mudgee_rob_lanes2`` from the mended RTL of ``2d8b756``,
from an empty build folder in the clean checkout that also holds run
route-12, with ``make views-lanes2 THREADS=7`` beside the one-lane build.
It has not reached sign-off: its ECO stage stopped on a clock leaf that
the stage cannot split.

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
   * - ECO (stopped)
     - 15:39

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
- ECO, the stage of ``841ff46`` with the buffers beside loaded macro outputs
  (run route-12): on the extracted routed wires setup was +0.410 ns at ss,
  hold +0.029 ns at ff, 2 pins over the slew limit at ss and no loaded
  macro output. The clock leaf step read a worst clock pin slew of 0.199 ns
  at tt on two nets over the 0.150 ns limit, ``clknet_2_0__leaf_clk_stor``
  and ``clk_core_descriptor_macro_macro_clk1_cell0``, the net from the
  descriptor's ``clk1`` cell to its one pin. The leaf split needs a driver
  and several loads, so the stage stopped:

  .. code-block:: text

     Error: eco.tcl, 187 split_clock_leaves: clk_core_descriptor_macro_macro_clk1_cell0 has no driver or too few loads

  Release 1.2's derivative read 0.143 ns at tt here. The cause on this
  placement was not read, and the stage has no step yet for a clock net
  with one load over the limit. The routed database ``6_2_route.odb`` is
  kept in the build.
