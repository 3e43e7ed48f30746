Run route-6: clock pin slew at tt and the clk_dac port net
==========================================================

This run takes the two open items of route-5 that lie in the clock trees,
the clock pin slew at tt and the ``clk_dac`` port net, and tries three
ways at the diode-loaded data nets. All stages ran at 8 threads.

- Synthesis to the clock trees: ``make signoff`` in a clean checkout of
  commit ``e9c8402`` with an empty build folder (run cts-27 is the same
  tree script on route-5's placement, in a build of its own).
- Global route: three versions of ``flow/global_route.tcl`` were tried on
  that build and stopped or not kept (runs grt-6 to grt-8, below). The
  kept stage is that of route-5.
- Global route to the end: ``make signoff`` in a clean checkout of commit
  ``fb393ab``, with the build folder copied from the first checkout. The
  stamps found no change in the inputs of any stage up to the clock trees,
  so only global route and what follows ran again. ``make`` was held after
  the first view session while the pending list was brought up to date
  (commit ``6e2b25f``, which changes no input of a stage) and the checkout
  moved to it; ``signoff run`` and the project's own checks ran there.

Figures on paths through the SRAMs rest on their typical-only view and are
estimates.

Causes and fixes
----------------

**Clock pin slew at tt** (150.58 ps in route-5). The two registers of the
cloned gate ``farrow/gate3/gate_4`` stood about 240 um apart, and a cluster
of at most three registers took no leaf buffer, so the gate itself drove
both, with two antenna diodes on the net. The cluster rule measured the
larger of width and height (at most 180 um), which let a small cluster
spread diagonally. A cluster of at most three registers is now driven by
its gate alone only if its width plus height is at most 120 um; 29 of the
clusters still are, and the rest take a ``clkbuf_16`` leaf buffer.

**The clk_dac port net** (0.633 ns of slew at ss in route-5). The tree
builder places a tree's root buffer at the centre of its sinks: for
``clk_dac`` about 944 um from the pin, with the port net unbuffered up to
it and an antenna diode on it. A buffer placed at the pin before the
builder ran was moved back (run grt-5). The clock tree stage now lays a
chain of ``clkinv_16`` repeaters, the last stage restoring the polarity,
from beside the pin to the root buffer once the builder has run, with the
wide spacing rule of the clk_core trunk. It did so for ``clk_stor`` (409
um), ``clk_dac`` (944 um) and ``clk_reg`` (253 um), each farther than the
250 um the stage leaves unbuffered.

**Diode-loaded data nets at ss.** In route-5 every data net over 0.5 ns
was one repair buffer driving 440 to 760 um of wire, most with a row of
11 antenna diodes at the far end. The repairs after global route read them
at 0.33 to 0.45 ns on the routed estimates, and sign-off at 1.2 to 1.5
times that, after detailed route and extraction with the kit's maximum RC
rules. Three changes to those repairs were tried:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - grt-6
     - slew margin 30% in the repair after the antenna diodes
     - 3,202 cells resized and 447 buffers added, but the incremental
       route after it left 31 pins over 0.5 ns (up to 1.10 ns, on nets
       rerouted after the repair) and setup at -0.391 ns against -0.121 ns
       in route-5, since no timing repair followed; not kept
   * - grt-7
     - every wire cut at 300 um in the first repair (the tool's own buffer
       length is 1,798 um)
     - the single-threaded first pass had not ended after 20 minutes;
       stopped
   * - grt-8
     - slew margin 35% in both repairs, with setup and hold repair after
       the second
     - the first pass had not ended after 40 minutes, where the 20% pass
       takes 13; stopped

The kept global route stage is therefore that of route-5. The next step
for these nets is to give the routed estimates the slow corner's maximum
RC, so that the repair after global route sees them as sign-off does,
rather than a wider margin on every net; or to bring the ECO stage, which
repairs on the extracted wires, into the chain with a slew repair after
its own antenna rounds (run eco-3).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, placement
     - 49,746 cells, utilization 47.8%, as in route-5
   * - clock trees
     - setup WNS -0.067 ns and TNS -0.241 ns at ss, hold WNS +0.050 ns at
       ff in func and +0.032 ns in shift, in 199 s
   * - global route
     - no overflow; setup WNS -0.127 ns and TNS -0.216 ns at ss, hold WNS
       +0.052 ns at ff; 2,153 antenna diodes; no slew pin left on the
       estimates (3 in route-5, the ``clk_dac`` port net); 2 antenna nets
   * - detailed route
     - 0 markers after 23 minutes; antenna rounds on 96 and then 3 nets
       (327 and 12 diodes), ending with 0 markers and 0 antenna nets, 37
       minutes in all

Sign-off
--------

``signoff run`` ended **SIGNOFF OPEN**: 27 checks passed and electrical
was open under its pending row. Clocks, which failed in route-5, passed.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack at ss, tt, ff (func)
     - +0.571, +4.146, +4.686 ns
   * - hold slack at ss, tt, ff (func)
     - +0.262, +0.089, +0.033 ns
   * - setup and hold slack in shift, worst
     - +20.329 and +0.033 ns
   * - clock pin slew at tt
     - 144.37 ps at ``ingress/fifo/storage[4][129]``, at most 150; 0 of
       5,945 pins over
   * - port skew, worst in func
     - 0.179 ns on clk_core at ss, at most 0.5
   * - slew at ss
     - **97 pins over** 0.5 ns, worst ``banks/bank[4].macro/macro/din0[30]``
       0.595 ns; the ``clk_dac`` port net is no longer among them
   * - capacitance and fanout
     - no pin over
   * - static IR drop, VDD and VSS
     - 0.33% (5.91 mV) and 0.33% (5.94 mV), at most 3%
   * - power on the workload run, tt, with 4 mW for each SRAM
     - 134.2 mW
   * - cells, buffers and ties aside
     - 47,633, at most 76,000
   * - DRC (236 KLayout rules), LVS (512,797 instances), antennas,
       routing, equivalence, gate-level runs, crossings, bench, coverage,
       mutants
     - pass

The 97 slow pins are on 20 nets, read from ``final.odb`` with the ss SPEF
by a script outside the repository. On 19 of them one buffer (``buf_4`` to
``buf_16``, or ``clkbuf_8`` on some top-level nets) spans 437 to 770 um
between its pins, and twelve carry a row of 11 to 21 antenna diodes at the
far end; they feed bank ``din0`` inputs, reader buffers and top-level
long-wire buffers, at 0.505 to 0.595 ns. The twentieth, a ``buf_12`` into a
bank ``din0`` pin 62 um away, reaches 0.515 ns, and its cause was not
looked into.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
   * - clk_core insertion delay (at most 3.5 ns)
     - 3.345 ns
     - 1.329 ns
   * - clk_core unscheduled skew (at most 0.7 ns)
     - 0.524 ns
     - 0.221 ns
   * - ``sram_read`` offset (+0.2 within 0.25)
     - +0.228 ns
     - +0.119 ns
   * - ``sram_write`` offset (0 within 0.25)
     - -0.024 ns
     - -0.001 ns
   * - capture rule, worst margin of nine macros
     - +0.165 ns (``banks/bank[3]``)
     - +0.054 ns (``descriptor``)

The other clocks' insertion delays were at most 1.876 ns at ss (clk_stor),
and their skews at most 0.121 ns. The skew check passed at tt with a clock
pin slew of 0.144 ns. The hold buffers took 0.13% of the cell area (88
cells). The scan shift on ``final.v`` checked 29,312 bits with none wrong,
the reset X check passed its 50 checks, and the floorplan check held every
rule.

Not run: the ECO stage, which is not in the chain to GDS.
