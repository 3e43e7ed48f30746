Run route-8: the crossing rule widened, and the ECO stage on the routed design
=============================================================================

This run rebuilt the design from an empty build folder on a new machine,
with the fixes that route-7 named for its last slow wires. All stages up to
detailed route ran at 8 threads in a clean checkout.

- Synthesis to the clock trees: ``make cts`` at commit ``93beaac`` (no
  stage input differs from route-7 up to the clock trees). The clock tree
  stage reported setup -0.067 ns and TNS -0.241 ns at ss and hold +0.050 ns
  at ff on its estimates, against -0.067, -0.241 and +0.048 ns in cts-27.
- Global route and detailed route at commit ``a3e5ed2``, after the
  checkout moved on; the stamps reran global route onwards.
- The ECO stage at ``a3e5ed2`` (run eco-5) ended with its database moved
  aside, so the checkout moved to ``fca4fcb``, where finish reads
  ``6_2_route.odb`` again, and then to ``f8059c5`` (the pending list
  restated); ``make views`` and ``make signoff`` ran the finish stage, the
  views, the whole sign-off and the project's own checks.

Figures on paths through the SRAMs rest on their typical-only view and are
estimates. ``runs/routed.png`` (from ``final.def``) and
``runs/congestion.png`` (from ``6_1_grt.odb``) are drawn from this run.

What changed against route-7
----------------------------

- Row repeaters: a driver that stands in a gap or the corridor beside a
  bank row now takes the side of the row's middle on which it stands, so
  route-7's ``buf_16`` to seven clock gate enables and its gap-to-far-face
  net count as crossings; the repeaters' nets get names of their own
  (``row_repeater_net_N``), and the finish stage renamed no net.
- The slew repair after the antenna diodes uses the first repair's 20%
  margin in place of 10%.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock trees
     - as above; 254 s
   * - global route
     - no overflow after 14 extra iterations, as in route-7; 371 row
       repeaters (251); setup WNS -0.393 ns and TNS -1.657 ns at ss on the
       estimates (-0.128 ns in route-7: the slew repair after the diodes
       at 20% has no setup repair behind it), hold WNS +0.052 ns at ff; no
       slew pin on the estimates; 1,709 antenna diodes; 3 antenna nets;
       46 minutes
   * - detailed route
     - 0 markers after 25 minutes; antenna rounds on 104, 7 and 4 nets
       (280, 23 and 14 diodes) left 2 nets breaking a rule; 53 minutes
   * - finish
     - no net renamed; GDS with all 9 macros

Sign-off
--------

``signoff run`` ended **SIGNOFF FAIL**: 26 checks passed, antenna failed
and electrical was open under its pending row.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net39393 on met1 at
           banks/bank[2].write_address[2]$_DFF_P_/D (ratio 592.84, at most 400.00),
           farrow_stage_clock4_4_leaf on met1 at farrow/lane0/g_channel[0].b4[4]$_DFF_P_/...
   OPEN  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst place29344/A 0.5061 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst place29344/A 0.5061 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-8
   * - setup slack at ss, tt, ff (func)
     - +0.570, +4.157, +4.693 ns
     - +0.568, +4.150, +4.689 ns
   * - hold slack at ss, tt, ff (func)
     - +0.264, +0.090, +0.033 ns
     - +0.267, +0.092, +0.034 ns
   * - setup and hold slack in shift, worst
     - +20.323 and +0.033 ns
     - +20.353 and +0.034 ns
   * - clock pin slew at tt
     - 143.88 ps
     - 144.26 ps, at most 150
   * - port skew, worst
     - 0.141 ns
     - 0.308 ns, at most 0.5
   * - slew at ss
     - 15 pins over 0.5 ns, worst 0.547 ns
     - **1 pin over**, 0.506 ns at ``place29344/A``
   * - antennas
     - pass
     - **2 nets** (above)
   * - static IR drop
     - 0.33%
     - 0.33% (5.95 mV), at most 3%
   * - power on the workload run, tt, with 4 mW for each SRAM
     - 134.4 mW
     - 134.5 mW
   * - cell area, utilization
     - 608,182 um2
     - 610,707 um2, 51.2% of the core
   * - DRC, LVS, routing, equivalence, gate-level runs, crossings, bench,
       coverage, mutants, IR, power, clocks
     - pass
     - pass

The slow pin is the one load of ``net42154``: ``clkbuf_8 wire42155`` at
(568, 537) um, just north of the descriptor macro (x 310 to 790, y 130 to
528 um), drives ``buf_4 place29344`` at (482, 124) um, just south of it,
through 159 fF of wire round the macro. It is the descriptor net that
route-7 listed; the other four of route-7's slow nets are gone. The two
antenna nets are a write address into bank 2, which held three diodes from
global route (GRT-0243: repair does not add to a net that has diodes), and
a Farrow clock leaf.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - ss
     - ff
   * - clk_core insertion delay (at most 3.5 ns)
     - 3.339 ns
     - 1.325 ns
   * - clk_core unscheduled skew (at most 0.7 ns)
     - 0.533 ns
     - 0.225 ns
   * - ``sram_read`` offset (+0.2 within 0.25)
     - +0.226 ns
     - +0.117 ns
   * - ``sram_write`` offset (0 within 0.25)
     - -0.016 ns
     - +0.000 ns
   * - capture rule, worst margin of nine macros
     - +0.165 ns (``banks/bank[3]``)
     - +0.051 ns (``descriptor``)

The other clocks' insertion delays were at most 1.876 ns at ss (clk_stor)
and their skews at most 0.121 ns. The skew check passed at tt with a clock
pin slew of 0.144 ns. The hold cells took 0.13% of the cell area (90
cells). The scan shift on ``final.v`` checked 29,312 bits with none wrong,
the reset X check passed its 50 checks, and the floorplan check held every
rule. ``make signoff`` failed on the sign-off verdict alone.

The ECO stage on the routed database
------------------------------------

The ECO stage ran three times on route-8's ``6_2_route.odb``:

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - result
   * - eco-5
     - ``a3e5ed2``, 8 threads, finish reading its database; repair with a
       slew margin of 25%
     - before: 1 slew pin at ss on its own extraction, setup +0.568 ns,
       hold +0.049 ns at ff. Repair changed 1,685 nets, mostly by sizing
       loads up (``place39839`` ``buf_4`` to ``buf_6``, ``place39664``
       ``buf_6`` to ``clkbuf_8``, ``place27549`` ``buf_4`` to ``buf_6``);
       3,504 nets routed again with 0 markers, antenna rounds on 52 and 1
       nets left none; after: **12 slew pins**, up to 0.62 ns, all on the
       nets into and out of the resized cells. The stage moved its
       database aside as designed; 35 minutes
   * - (stopped)
     - ``9a973ac`` in a second checkout with route-8's build copied in
     - read the SPEF that eco-5 had written after its changes as the
       routed design's (the stage judged its SPEF by date), and so saw 35
       slew pins and hold +0.015 ns at ff; stopped. The stage now extracts
       on every run, into files named apart from its own
   * - eco-6
     - ``0aa929d``, 6 threads: a repeater beside a macro for each load over
       the limit across it, slew repair with no margin
     - 1 repeater (``eco_repeater43660`` at (302.55, 373.60) um, west of the
       descriptor, for ``net42154``); 4 nets changed by repair; 1,856 nets
       routed again with 0 markers; antenna rounds on 38, 1 and 1 nets
       left ``net39393`` at 592.84 against 400, since repair does not add
       to a net that has diodes and the router kept its wire. The stage
       kept its database apart and stopped
   * - eco-7
     - ``5dd63dc``, 8 threads: eco-6 with each net that breaks an antenna
       rule though it holds a diode routed anew (its wire destroyed, its
       guides kept)
     - the same repeater and repair as eco-6; 1,856 nets routed again with
       0 markers; antenna rounds on 38 nets (2 of them routed anew), then
       1 and 1 (``net39393`` routed anew each time): it came back with the
       same met1 piece and ratio, 592.84 against 400, and the stage kept
       its database apart and stopped before its figures after the change

Where ``net39393`` breaks the rule
----------------------------------

A script outside the repository walked the stored wire of ``net39393`` in
route-8's ``6_2_route.odb``. Its driver, ``buf_12 place39394`` at (1442,
918) um, feeds the write address register of bank 2 at (1575, 964) um,
just below the south bank row (from y 968.47 um), and two buffers in the
read channel through the gap at x 1582 um on met4. The register's ``D``
pin sits on a met1 run of about 107 um along y 964.5 um, under the row's
edge, which as read joins the driver only through met2; the three diodes join the
net through the met4 branch, so none counts for that met1 piece. With the
same guides the detailed router draws the same wire.

Next steps
----------

- Give the ECO's antenna rounds a way to change such a wire: new guides
  for the net, a jumper to a higher layer next to the pin, or a diode that
  the router joins to the pin's own met1 piece. A probe outside the
  repository that also cleared the net's guides and ran the global router
  once more in the first antenna round (on a copy of the eco-7 stage, 6
  threads) ended without a message in that global route, which printed
  nothing. Then put the ECO stage in the chain; its repeater west of the
  descriptor is meant to split route-8's slow net, and the slew after that
  change is not measured yet.
- The global route's setup on the estimates fell from -0.128 to -0.393 ns
  with the 20% slew repair after the diodes; extraction still gave +0.568
  ns at ss.
