Run place-5: the frozen RTL through placement
=============================================

This run took the RTL of commit ``5d1ffd4``, with the Farrow lanes built
from hand-ordered partial-product trees, through synthesis, floorplan and
placement with the flow of that commit. The outline still followed the
netlist, and it gave the core of 3,088.44 x 2,059.04 um that was then frozen
with the RTL. Run place-6 repeated placement on the same floorplan with the
chains stitched (commit ``19acd36``).

.. code-block:: text

   floorplan: cells with scan twins 521896 um2
   floorplan: macros 2467020 um2, core 3088.44 x 2059.04 um
   floorplan: west corridor 155.94 um, east clearance 20.10 um
   pass  utilization 48.0% (taps 1.0 points), planned 48% +- 1
   scan_stitch: clk_core  5806 flops, 5 chains in the SDC, 5 by largest remainder, 5 by longest chain

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60, ideal clocks
     - place-4
     - place-5
     - place-6
   * - cells at synthesis
     - 105,148
     - 66,982
     - 66,982
   * - core
     - 3,178 x 2,119 um
     - 3,088 x 2,059 um
     - 3,088 x 2,059 um
   * - setup WNS and TNS after placement
     - -0.152 and -1.118 ns
     - +0.024 ns
     - -0.089 and -0.089 ns, one endpoint
   * - worst Farrow endpoint
     - -0.152 ns (reader multiplexer into the lane)
     - +0.024 ns (lane stage 2)
     - -0.089 ns (lane stage 2)
   * - hold WNS at ff_n40C_1v95
     - +0.073 ns
     - +0.079 ns
     - +0.079 ns
   * - cell area, taps and repair included
     - 952,265 um2
     - 750,577 um2
     - 752,230 um2
   * - global route overflow estimate
     - 3
     - 10
     - 10

The reader's history multiplexer no longer reaches a Farrow adder, and the
worst Farrow paths are now inside the lane, in the ripple adder that ends
stage 2, with the unit-level estimate of 1.5 ns of slack eaten by wires and
buffering. The chains cost the one endpoint 0.11 ns through a longer
placement. The overflow estimate rose to 10 gcells on the smaller core; the
global route of the clock tree pass removed it.
