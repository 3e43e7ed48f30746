Mudgee-ROB physical flow
========================

The block is synthesized by ORFS and then carried through the team's own
OpenROAD stages: floorplan, power grid, scan flops, global placement, scan
stitch, placement, clock trees, global and detailed routing, ECO and finish.
Each stage reads the database of the stage before it and writes its own
under ``build/flow/``. Results of each run are kept in ``runs/``.

Running the flow
----------------

Run these targets from the root of the checkout. Each one builds the stages
it needs.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make synth``
     - Synthesizes the RTL with ORFS into ``build/synth/mudgee_rob.v`` and
       writes cells per unit and flops per clock domain to
       ``build/synth/cells_by_unit.txt``.
   * - ``make floorplan``
     - Runs the floorplan, power grid and scan flop stages.
   * - ``make place``
     - Runs global placement, the scan stitch and placement, writes the
       timing reports and a layout picture to ``build/flow/reports/``, and
       checks the floorplan rules on the placed design.
   * - ``make cts``
     - Builds the clock trees with the skew schedule and repairs setup and
       hold.
   * - ``make route``
     - Runs global and detailed routing with antenna repair.
   * - ``make eco``
     - Repairs setup, hold and slew on the extracted wires of the routed
       design and routes the changed nets again. The stage stands apart
       from the chain to GDS.
   * - ``make finish``
     - Fills the rows of the routed design and writes ``final.odb``,
       ``final.def``, ``final.v``, ``final.gds`` and the SPEF of each
       corner.
   * - ``make views``
     - Writes the hand-off views to ``build/flow/views/``: the abstract LEF,
       a Liberty model per corner, the netlists, SPEF and both modes' SDC.
   * - ``make signoff``
     - Builds everything to the hand-off views, runs the whole sign-off
       with ``--record``, which writes the run's figures to
       ``runs/signoff.csv``, and then the skew and hold buffer checks on
       ``final.odb``, the scan shift on ``final.v``, the reset X check and
       the floorplan check. It fails if the sign-off or any of them fails.
   * - ``make skew-check``
     - Checks insertion delay, unscheduled skew, the schedule's offsets and
       the capture rule at ss and ff, and the hold buffer area.
   * - ``make scan-shift``, ``make scan-shift-final``
     - Shifts a pattern through every chain of the stitched or the final
       netlist in Icarus Verilog.
   * - ``make flow-ci``
     - Runs through global placement and the scan stitch, then checks both
       modes' constraints, the floorplan and scan rules and the supply feed
       table. CI runs this target with ``QUICK_PLACE=1``, which places by
       wire length alone, without the placer's timing-driven repair, into
       ``build/flow_ci/``, a folder that no later stage reads.
   * - ``make power-sources-check``
     - Writes the supply feed points of the power grid stage's database to
       ``build/flow/power_sources.toml`` and fails unless
       ``signoff/power_sources.toml`` equals it. ``make
       power-sources-check-fails`` shows once that a table of another
       outline fails.
   * - ``make floorplan-check``
     - Checks the floorplan rules on the global placement.
   * - ``make floorplan-check-fails``
     - Edits a copy of the global placement so that it breaks three rules,
       and passes only if the floorplan check names all three. The edits
       are made by ``tests/cases/floorplan_fault.tcl`` in a copy under
       ``build/flow/fault/``.
   * - ``make scan-check-fails``, ``make scan-shift-fails``,
       ``make skew-check-fails``
     - Show once that the chain rules, the shift simulation, the skew check
       and the hold buffer check each fail on a faulty input.

Every target builds the one-lane block ``mudgee_rob`` in ``build/``. Add
``LANES=2``, or the suffix ``-lanes2`` to the target (``make place-lanes2``,
``make signoff-lanes2``), to build the two-lane derivative
``mudgee_rob_lanes2`` in ``build/lanes2/`` with its own configuration,
``signoff/mudgee_rob_lanes2.toml``. The flow passes the lane count to
synthesis as the define ``ROB_LANES`` and to the stages and the constraints
as the variable of the same name. The derivative's hand-off views are named
``mudgee_rob_lanes2`` (``views/mudgee_rob_lanes2.lef``, ``.gds``, ``.v`` and
``mudgee_rob_lanes2_<corner>.lib``), and the GDS copy's top cell and the
netlist's module carry that name, while ``final.gds`` and ``final.v``, which
sign-off reads, keep the top module's name ``mudgee_rob``.

OpenROAD runs with ``THREADS`` threads, 8 unless you set it. Two builds of
one commit at one thread count are not always equal (runs/repeat_1.rst). A stage is run
again when the content of its inputs changes, whatever their dates. Each
stage keeps a hash of its scripts, its constraints and the hash of the stage
before it in ``build/flow/stamps/``.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - synthesis (ORFS)
     - ``flow/synth/config.mk``
     - ``build/synth/mudgee_rob.v``
   * - floorplan
     - ``flow/floorplan.tcl``
     - ``1_floorplan.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_pdn.odb``
   * - scan flops
     - ``flow/scan_replace.tcl``
     - ``3_scan.odb``
   * - global placement
     - ``flow/global_place.tcl``
     - ``4_1_global.odb``
   * - scan stitch
     - ``flow/scan_stitch.tcl``
     - ``4_2_stitch.odb``
   * - placement
     - ``flow/place.tcl``
     - ``4_place.odb``
   * - clock trees
     - ``flow/cts.tcl``
     - ``5_cts.odb``
   * - global route
     - ``flow/global_route.tcl``
     - ``6_1_grt.odb``
   * - detailed route
     - ``flow/detail_route.tcl``
     - ``6_2_route.odb``
   * - ECO
     - ``flow/eco.tcl``
     - ``7_eco.odb``
   * - finish
     - ``flow/finish.tcl``
     - ``final.odb``
   * - hand-off views
     - ``flow/write_views.tcl``
     - the files of the table below

The finish stage and ``make views`` write the hand-off views. Each Liberty
model is written in a session of its own corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - stage
   * - GDS
     - ``build/flow/final.gds``
     - finish
   * - DEF and netlist
     - ``build/flow/final.def``, ``build/flow/final.v`` (no fill cells),
       ``build/flow/views/mudgee_rob_power.v`` (every cell, with supply pins)
     - finish
   * - SPEF
     - ``build/flow/views/mudgee_rob_CORNER.spef`` for ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
     - finish
   * - abstract LEF
     - ``build/flow/views/mudgee_rob.lef``
     - views
   * - Liberty
     - ``build/flow/views/mudgee_rob_CORNER.lib`` for the same three corners
     - views
   * - SDC
     - ``build/flow/views/mudgee_rob_func.sdc``,
       ``build/flow/views/mudgee_rob_shift.sdc``
     - views

The SRAM views that the flow reads are run-time copies made by
``flow/macro_views.py`` in ``build/flow/views/``. The Liberty copies lack the
0.04 ns transition limit on ``addr`` and ``wmask``, and the LEF copies carry
``ANTENNAGATEAREA 0.06`` on every input pin.

Synthesis
---------

ORFS synthesizes with the slang frontend and keeps the hierarchy of the
units, so that cells can be counted per unit and equal registers of
different banks or lanes are never merged. ABC maps with the area script,
which maps for delay with buffering, with no adder map and with Yosys's own
ABC pass skipped. The clock period given to ABC is that of clk_core.

Floorplan
---------

Outline
~~~~~~~

The outline is frozen with the RTL at a core of 3,088.44 x 2,059.04 um
(757 rows and 6,714 sites). It was sized so that 48% of the core, less one
point for the taps, holds the 2.467 mm2 of the nine macros and the 0.522 mm2
of standard cells of the frozen netlist, each flop counted as its scan twin,
in a 1.5:1 rectangle. The specification's Frozen outline section gives the
arithmetic. The script still sums the cell area and prints the utilization
that the netlist would give.

The die margin of 22 sites and 4 rows leaves room to reach the pins.

Banks and regions
~~~~~~~~~~~~~~~~~

Four banks, three gaps of 60 um and 20 um east of the last bank take
2,932.4 um, and the west corridor takes the rest of the width, at least
100 um and 155.9 um in the frozen outline. From the north edge down there
are a band of 70 um, the north row in MX, a read channel of 160 um and the
south row in R0. That leaves a south region of 996 um for the logic. The banks are placed by ``place_macro``, which moves
each by up to a fraction of a micron onto the routing tracks.

Each bank's ``dout1``, ``clk1``, ``addr1[1:0]`` and ``csb1`` lie on the
north edge of its LEF (``csb1`` at the top of the east face), and port 0 on
the south edge and the west face. In R0 the south row therefore reads into
the channel and writes toward the south region, and in MX the north row
reads into the channel and writes toward the band. The row bits
``addr1[8:2]`` sit at the south end of the east face and on the south edge,
next to port 0, as the specification's Floorplan section expects.

The descriptor macro stands in R0 with its lower left corner 300 um east of
the core's west edge and 120 um above its south edge. The ingress keeps a
column to its west, and the strip below holds the write port's registers
facing its south pins.

Rows stop 5 um short of every macro. The gaps between banks, the strip east
of the last bank and the west corridor carry soft placement blockages, so
global placement keeps logic out of them while buffers can still be
legalized there.

Pins
~~~~

Pins are placed by script, four met3 tracks apart on the west and east
edges and six met2 tracks apart on the south edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west, level with the middle of the south region
     - ``stor_tdata``, ``stor_tvalid``, ``clk_stor``, ``rst_stor_n``,
       ``stor_tlast``, ``stor_tready``
   * - east, level with the middle of the south region
     - ``dac_sample0``, ``dac_valid``, ``clk_dac``, ``rst_dac_n``,
       ``dac_sample1``
   * - south, middle
     - ``clk_core`` at the middle with ``rst_core_n`` beside it, the register
       port and ``scan_in[7]``/``scan_out[7]`` to the west, ``ctl_start``,
       ``ctl_status``, ``scan_en``, ``test_mode`` and chains 0 to 4 to the
       east
   * - south, ends
     - chain 5 150 um from the west end, chain 6 150 um from the east end

Power grid
----------

Rails on met1 follow the rows, with met4 straps of 1.6 um every 27.14 um and
met5 straps of 1.6 um every 27.2 um. The met5 straps are the block's supply
pins. Over each macro the met5 straps drop onto the macro's met4 ring bars,
about 15 times on each bar, which is why no macro may be turned by 90
degrees. The SRAM supplies ``vccd1`` and ``vssd1`` join VDD and VSS by
``global_connect``, and ``check_power_grid`` must pass on both nets before
the stage writes its database.

Scan
----

Every flip-flop, enable flops included, is rebuilt as the kit's scan twin of
the same drive under its own name. SCE joins ``scan_en``. SCD takes the
flop's own output until the chains are stitched by location after global
placement. Chains are allotted as the specification states, from the flop
counts of the frozen netlist.

.. list-table::
   :header-rows: 1

   * - domain
     - flops
     - chains
     - scan ports
   * - clk_core
     - 5,806
     - 5
     - 0 to 4
   * - clk_stor
     - 1,198
     - 1
     - 5
   * - clk_dac
     - 103
     - 1
     - 6
   * - clk_reg
     - 122
     - 1
     - 7

The stitch stage traces each scan flop's clock pin back through buffers and
clock gates to its port and builds the chains as both SDCs time them. It
prints each domain's flop count with the allotment that the largest
remainder and the longest-chain rule give, and warns if either differs from
the SDCs. Chains in one domain differ by at most one flop. Each domain is
ordered in a serpentine of east-west stripes from the south edge. Each flop
group of the skew schedule stays whole in one chain, and no chain ends on
the first stage of a synchronizer, found by structure rather than by name.
Each scan port gets a buffer at its pin, and the tie cells that held
``scan_out`` low are removed. The stage writes ``4_2_stitch.odb``, its
netlist and ``reports/scan_chains.txt``, which lists each chain's domain,
length and flops in shift order.

``scripts/scan_shift.sh`` shifts a random pattern, then all ones and all
zeros, through every chain of a netlist in Icarus Verilog, with the kit's
cell models and a run-time copy of the SRAM models, and checks each bit at
``scan_out`` after exactly the chain's length. It proves connectivity and
order, not timing. Run it with ``--fault`` to see it fail on a moved SCD.


Placement
---------

Before global placement, the registers that each bank's ``dout1`` pins
drive are fixed in the first two full rows of the channel beside that bank,
each at its pin's x where the row is free, with their clock gate in the
second row. They then stand 5 to 11 um from the read edge and hang from one
gate, as the capture rule of the specification requires. Global placement
is timing driven at a target density of 55%, since the logic covers little
of the free area. The synthesis buffers are removed first and every port
gets a ``buf_4``. Placement then repairs slew,
capacitance and fanout, legalizes, repairs setup with the slow and fast
corners loaded together, and legalizes again. Hold is repaired after the
clock tree. Signals route on met1 to met4 and clocks on met3 and met4.

The flow reads ``constraints/func.sdc`` and then frees ``scan_en`` with an
input delay on clk_core, so that its net to every scan flop is buffered and
the shift paths are timed. Sign-off holds it at 0 in functional mode.

Clock trees
-----------

The clock tree stage takes the macros' clock pins off clk_core and places
the clk_core trunk by script, in clock inverters up to 800 um apart, from
the port to its taps. A riser with a root buffer of its own runs north
through the gap nearest the port to the read channel, where it is split in
halves down to two taps a bank column, and each column's capture tap stands
at its centre at the depth of a tap. A second root buffer drives the south
region, split in quarters, with a hub for every part of several points, so
that no trunk net drives more than four chains. Each south tap drives local
clkbuf_16 leaves of at most 24 registers within 180 um, and each group of
at most eight south clock gates within 250 um takes a tap of its own. A
chain mends its polarity by one stage fewer where its stages may stretch to
1,200 um, and by a clkbuf_16 at its end otherwise. Clock gates north of the
south row, and the leaf buffers of the registers there, hang on their
nearest tap. Every unit, a leaf, a clock gate or a tree below a tap,
is then delayed towards the latest one at ss by up to two cells at its
input, the capture gates aiming 0.3 ns early. The tree builder works only
below the few taps of plain registers that a macro branch has, and for
clk_stor, clk_dac and clk_reg. It places those three trees' root buffers at
the centre of their sinks, up to about 950 um from the pin, so once the
trees are built a chain of clock inverters, whose last stage restores the
polarity, is laid from beside each
pin to its root buffer. Each clone of a
clock gate drives its cluster through a leaf buffer, unless the cluster
holds at most three registers within 120 um of width plus height. Each macro clock
pin is hung at the offset that ``constraints/skew_schedule.tsv`` gives it,
a bank's read clock on the branch of its capture registers. Setup and hold
are then repaired at ss and ff together on propagated clocks, with a hold
margin of 0.05 ns, so that the port budgets follow the tree. Reports of both
modes go to ``build/flow/reports/``.

``scripts/check_skew.tcl`` runs at one corner a session and checks insertion
delay, unscheduled skew, each group's offset against the schedule and the
capture rule, and writes each group's achieved latency to
``reports/skew_schedule_CORNER.tsv``. The skew schedule page gives the
groups and their achieved figures. ``scripts/check_hold_area.tcl`` counts
the cells that hold repair names ``hold`` or the ECO names ``eco_hold``
against the standard-cell area.

Routing and finishing
---------------------

Global routing uses met1 to met4 for signals and met3 to met4 for clocks,
below the grid's met5 straps. Each layer keeps part of its tracks in
reserve: 45% on met1, 35% on met2 and 10% on met3 and met4, in place of the
flat 20% of the placement estimate. With the flat value met1 carried 30% of
its tracks and met4 only 3%, and the split moves a fifth of the met1 demand
to met3 for 0.7% more wire. The router stops the stage on any overflow that
is left. Slew and capacitance are then repaired on the routed estimates, and
antennas with a ratio margin of 30%, the SRAM inputs included. Slew and
capacitance are repaired once more after the diodes, with the same 20%
margin as the first repair: at 10% the reader's ``buf_4`` nets of route-7
were left at 0.40 and 0.45 ns on the estimates and extracted at 0.50 to
0.54 ns. Detailed
routing writes its markers to ``reports/drc_route.rpt`` and repairs
antennas again only where the detailed wires break the rules.

After the first repair on the global routes, the stage puts a repeater
(``row_repeater_N`` driving ``row_repeater_net_N``, a ``buf_8`` that the
later repairs may resize) on each
signal wire that crosses a row of banks and is slow, from
``flow/row_repeaters.tcl``. The banks obstruct met1 to met4 over 97% or
more of their area, so such a wire runs through a gap between banks or
through the west corridor, mostly on met2, for at least the 416.5 um of the
row's height. Repair cannot split it: its buffer falls on the straight line
over the macro, and legalization moves it back to the row's edge. The step
finds each signal net, off the clock network, whose driver lies on one side
of a row and some of whose loads lie beyond the row's middle on the other,
a pin on a bank's far face included, and whose worst slew at those loads is
0.28 ns or more at ss on the routed estimates. A driver that stands in a gap
or in the corridor beside the row takes the side of the row's middle that it
stands on: in route-7 a ``buf_16`` at the south row's edge drove seven clock
gate enables, three of them in the read channel, and a buffer in a gap drove
a bank's far face, both over the limit and both left without a repeater. It puts the repeater in the
gap or corridor that the shortest way round takes, at the height that
halves the wire within the middle two thirds of the row, and moves the far
loads onto its output, inside an incremental global route. The new net is
checked again without the slew floor, so a wire that crosses both rows gets
a repeater in each. Run route-6 showed the need: 20 such nets broke the
0.5 ns slew limit at ss after extraction, with estimates of 0.33 to 0.45 ns.
A repeater on every crossing wire ahead of global route kept the router in
overflow (runs grt-9 and grt-10, ``runs/route_7.rst``).

The ECO stage reads ``6_2_route.odb`` and extracts its wires at ss and ff
with the kit's maximum and minimum RC rules, in a session of its own and on
every run (a SPEF kept from an earlier ECO was once read as the routed
design's by its date). It then mends only what the extracted wires break.
For each load over the slew limit whose driver lies on the other side of a
macro, within the macro's span, it puts a ``buf_8`` (``eco_repeater_N``)
beside the macro on the shorter way round, at the point that halves it
(``flow/macro_repeaters.tcl``): repair would put its buffer on the straight
line over the macro. In a second round, each load that is still over the
limit gets a ``buf_8`` (``eco_path_repeater_N``) midway along the L-shaped
way from its driver, on the side that keeps clear of the macros: in run
route-11 the descriptor macro's ``addr1[6]``, driven by a ``sedfxtp_4``
east of the macro over 226 um of wire round its south-east corner, stayed
at 0.52 ns through a first round's repair and reroute. Ahead of repair,
every round also times its input at tt in a session of its own, on the
kit's nominal RC rules, and splits each clock leaf whose register clock
pins break the 0.150 ns limit there: a second buffer of the leaf's master,
driven from the same net, takes the half of its registers that lies
farther from it (``flow/clock_leaves.tcl``). In route-11 two ``clkbuf_16``
leaves of the south region with 24 registers each reached 0.152 and
0.157 ns at tt. A net with a single load, which cannot be split, has its
driver moved to the next drive strength of the same family: in lanes2-3
the descriptor's ``clk1`` pin, alone on a ``clkdlybuf4s50_1``, read
0.161 ns at tt, and 0.105 ns in a probe with ``clkdlybuf4s50_2`` on the
same wires, its arrival moving by -0.010 ns at tt and +0.042 ns at ss.
Ahead of both, a register that the tree builder left on one of its inner
nets (``clknet_*``), beside the next level's buffers, is moved to the leaf
net below whose driver lies nearest. In lanes2-3 the storage port register
``ingress/beat_data[19]`` sat on the level-2 net of clk_stor, 170 um from
its driver; it read 0.199 ns at tt there, and once that net was split it
arrived 0.514 ns before the port registers' mean at ss, over the 0.5 ns
port skew limit. The stage's own clk_core nets keep the clock gates that
they carry on purpose. After the leaves, a macro clock pin whose late
arrival at ss lies over the tree stage's insertion guard of 3.45 ns has the
delay cell ahead of its driver tried in each master of the clock delay and
buffer families, and keeps the one that leaves the most room to that guard
and to a capture guard of 0.02 ns at ss and ff, as the skew check computes
the capture margin. The round times its input's wires, so the guards allow
for the reroute of the changed nets: for the descriptor's ``clk1`` of
lanes2-3 the first round read 3.514 ns and +0.075 ns, and the final
database 3.552 ns and +0.086 ns. The pin's own driver keeps its master, so its
slew at tt is unchanged. A delay cell's class moves its delay at ss about
four times as much as at ff, which is why such a swap can pull the ss
arrival in without eating the ff capture margin. In lanes2-3 the
descriptor's ``clk1`` sat behind a ``clkdlybuf4s25_1`` and the
strengthened ``clkdlybuf4s50_2``, and the latter took it to 3.552 ns at ss
against the specification's 3.5 ns. On that run's routed database the
step's trials read 3.383 ns at ss and +0.040 ns at ff with
``clkdlybuf4s18_1`` as the first cell, and 3.477 ns and +0.065 ns with
``clkdlybuf4s25_2``. The step kept the first, and the final database of run
lanes2-4 read 3.451 ns at ss and +0.052 ns at ff. Slew and capacitance are then repaired with no margin,
setup where it fails, and hold with a margin of 0.05 ns. It legalizes the
new and resized cells with every unchanged cell locked, drops the wires of
each net whose pins were added, moved or resized, and routes them again,
with up to three antenna rounds.

A net that still holds a pin over the slew limit after repair, on its
extracted wire or its estimate, is routed again as well. Once the global
router has given it guides, each of its met1 and met2 guides longer than
14 um moves up to met3 (east-west) or met4 (north-south), with a stack of
guides from the old layer to the new one in its end gcells
(``flow/lift_guides.tcl``). At their minimum widths met1 and met2 have
0.89 ohm per micron, met3 and met4 0.16, and repair, which judges a net by
its Steiner estimate, leaves such a wire alone. A net that still breaks an
antenna rule though it holds a diode, which repair leaves (GRT-0243),
loses its wire and has its long met1 guides lifted the same way.
``net39393`` of route-8 shows why: its global route held a met1 guide of
131 um beside the south bank row, the detailed router laid a 107 um met1
piece there whose side-area ratio at a register's D pin was 592.84 against
400, its three diodes joined it through met4 and so did not count for that
piece, and routed anew from the same guides it took the same piece (run
eco-7). With the guide lifted it passed in the first antenna round (run
eco-8).

The stage works in rounds, each in a session of its own, at most two. A
round writes ``7_eco.odb`` and its figures before and after to
``reports/figures_eco_round_N.txt``, copied to ``reports/figures_eco.txt``.
It fails if the result keeps a marker, an antenna net, an unrouted net or
an illegal cell, or if a figure ends unclean and worse than before; the
database is then kept as ``7_eco_failed.odb``. The first round also drops
and routes again the wire of every net that holds an extended point (about
1,850 nets), since with those wires kept the detailed router stopped on
pins without an access point (DRT-1231). That reroute can break a limit
that the old wire met: the DAC port net ``dac_sample0[6]`` went from 0.407
to 0.517 ns at ss in run eco-8, and each further round that rerouted them
made a new slow wire (runs eco-9 and eco-10). So a round that ends with a
figure unclean keeps its database as ``7_eco_round_N.odb`` and starts a
second round on it, which keeps those wires and routes only what it
changes; should the router stop on a pin without an access point, the
pin's net loses its wire and the router runs again, up to four times. If
the second round fails or ends worse, the first round's database stands as
the result. A first round that ends worse only in its counts of slow pins
or loaded macro outputs, which the second round's repeaters and output
buffers mend, starts the second round too: in lanes2-3 an antenna round
routed the descriptor's ``dout1[31]`` anew to 35.8 fF against its 27.56 fF
limit. In run eco-12 the first round mended route-8's slow pin and
its antenna nets and left the port net at 0.52 ns; the second routed that
net alone again and ended with every figure clean. Lifting the met1 and
met2 guides over 100 um of every rerouted net (run eco-11, 237 nets) made
135 antenna nets, whose diodes took three bank ``din0`` nets over the
limit, and was dropped. With a slew margin of 25% (run eco-5), repair sized
up the loads of 1,685 nets and the rerouted wires into them ended with 12
pins over the limit where the routed design had one; the earlier rounds
that failed are in ``runs/eco_1.rst``.

The finish stage reads ``7_eco.odb``, first gives every net that
shares its name with an instance the suffix ``_net`` (the resizer's
``insert_buffer`` named a row repeater and its output net alike until the
step gave the nets a name of their own, and neither the netlist nor the SPEF
can hold that), fills the rows, writes ``final.odb``,
``final.def`` and ``final.v``, streams ``final.gds`` with KLayout and checks that the GDS holds
every instance of the database, the nine SRAMs included, and no empty cell.
It extracts each corner with the kit's maximum, nominal and minimum RC
rules. ``flow/write_views.tcl`` writes the abstract LEF and the Liberty model
of one corner per session, because a session with several corners gives the
fast model the slow clock-to-output, and copies both modes' SDC.

Sign-off feeds each supply at both ends of every met5 strap, where the chip
can reach the block's top metal. ``scripts/power_sources.tcl`` writes these
points to ``signoff/power_sources.toml`` from the power grid's database, so
run it again whenever the grid or the outline changes. CI compares the
committed table with the grid.

Constraints
-----------

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold the two modes.
Each crossing between clocks has a maximum delay, and the bounds on held
data are derived in the specification, Crossing bounds.
The SDC sets a maximum transition of 0.5 ns on the whole design, because
OpenSTA takes no limit on a pin. This holds the SRAM address and mask pins,
whose own 0.04 ns limit no cell meets, to the limit that the SRAM view gives
its other inputs.

Checks
------

``make flow-ci`` fails on an unconstrained endpoint, a query in either SDC
that matches nothing, a timing exception that covers no path, an illegal
macro, or a supply pin that is not on VDD or VSS. An endpoint that the
timer lists as unconstrained counts as constrained only when a max-delay
exception times a path to it. In shift mode that holds for the first flop of
``core_reset_edges`` and ``stor_reset_edges``, whose D test mode connects to
the reset port, which the SDC bounds to one shift period. The power grid stage fails
on its own when ``check_power_grid`` finds a supply shape or pin that the
grid does not reach.

``scripts/check_floorplan.tcl`` holds the placed design to the floorplan and
scan rules and prints each rule with its figure, among them that every
register reached by a bank's read data stands within 80 um of its read edge.
Utilization is read from the scan stage's database, before any repair, as
the specification defines it. A failing rule is printed but lets the check
pass when ``signoff/pending`` has a row for its section, keyed
``floorplan_`` and the section name (for example ``floorplan_utilization``).
A row whose section holds no failure makes the check fail. The chain rules
trace the eight chains through the SCD pins of the stitched database: every
scan flop in exactly one chain, no chain mixing domains, the allotment per
domain, lengths within one flop inside a domain, no chain ending on a
synchronizer's first stage, and each flop group of the schedule whole.
