Run synth-1: first synthesis
============================

The RTL of every unit was synthesized by ``make synth`` (ORFS, hierarchical,
ABC area script, no adder map), and ``flow/synth/count_cells.tcl`` counted
the cells under each instance of the top and the flops of each clock domain.
The SRAM macros are not counted.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - ``farrow`` (two lanes)
     - 66,820
     - 335,930
   * - ``reader``
     - 15,332
     - 93,182
   * - ``window_manager``
     - 5,935
     - 35,786
   * - ``regs``
     - 5,105
     - 35,315
   * - ``ingress``
     - 3,923
     - 56,938
   * - ``rate_loop``
     - 3,726
     - 21,303
   * - ``outfifo``
     - 3,190
     - 44,724
   * - ``banks``
     - 879
     - 15,019
   * - ``descriptor``
     - 543
     - 5,684
   * - ``ctrl``
     - 292
     - 2,081
   * - four reset synchronizers and the top
     - 37
     - 340
   * - total
     - 105,782
     - 646,301

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
   * - clk_core
     - 6,543
     - 5
   * - clk_stor
     - 1,198
     - 1
   * - clk_dac
     - 103
     - 1
   * - clk_reg
     - 122
     - 1

What it decided
---------------

The design is 2.8 times the planned 38,000 cells and 0.646 mm2 against the
0.5 mm2 estimate. Each Farrow lane alone is 33,000 cells and 166,000 um2,
half of it in its multipliers, which the area script maps to ``nand2_1``
chains (16,704 of them in one lane). The specification's sizing parameter
``LANES`` = 1 would remove about 166,000 um2.

The outline stays at the plan's estimate, as the specification requires
until RTL freeze. With scan flops (0.755 mm2 of cells with the scan twins
and 0.060 mm2 of taps) the floorplan check then reads 52.2% utilization
against 48%. At 48% the same arithmetic gives a core of 6.71 mm2, about
3,173 x 2,115 um. Either outline holds the width budget of 3,032 um.

The clk_core domain has 6,543 flops, so the allotment rule of the
specification gives five chains to clk_core and one to clk_stor. The
constraints, the pin plan and the scan table use that split: chains 0 to 4
on clk_core, 5 on clk_stor, 6 on clk_dac and 7 on clk_reg.
