# Mudgee-ROB

Mudgee-ROB is the playback reorder buffer and reclocking engine of a wideband
IQ record-and-playback instrument. Recorded blocks return from the striped
drive array out of order on a 64-bit AXI4-Stream. The block puts them back in
sequence in a window of 64 blocks held in eight 512x32 SRAM banks, replaces a
block that misses its playback deadline with faded zeros, and resamples the
result to the DAC rate with a cubic Farrow interpolator whose phase increment
a PI loop steers from the output FIFO's fill. The build here has one
interpolator lane and serves the 61.44 MSps grade: one sample on every rising
edge of `clk_dac`. It is one flat sky130hd block, `mudgee_rob`, with four
asynchronous clocks (core 78.75 MHz, storage 75 MHz, DAC 61.44 MHz, register
port 25 MHz) and nine SRAM macros. The instrument carries two engines, one
per channel.

![Routed design of run route-11, the one-lane build of release 1.2: eight banks in two rows along the north edge with the read channel between them, the descriptor macro and the logic in the south region](runs/route_11_routed.png)

The interface specification (doc/interface.rst) gives everything seen at the
ports and registers, the specification (doc/specification.rst) the plan,
floorplan, clocking and derived budgets, doc/flow.rst the flow,
doc/integration.rst the integration notes and doc/skew_schedule.rst the
written skew schedule.

## Status

The repository builds two designs from one RTL: the released one-lane
block `mudgee_rob` and the two-lane derivative `mudgee_rob_lanes2` for the
122.88 MSps grade, which serves a pair of samples on every rising edge of
`clk_dac`. The define `ROB_LANES` chooses the lane count for the RTL and
the bench, and each design has its own configuration, build folder and
targets (`make signoff` and `make signoff-lanes2`; doc/flow.rst).

**The RTL after release 1.2 mends three faults at both lane counts
(`2d8b756`). On it the one-lane block is signed off: run route-12 ended
SIGNOFF PASS for mudgee_rob with every project check (runs/route_12.rst).
The derivative is routed, and its ECO stage stopped on two clock nets over
the pin slew limit at tt; neither design's release bars have run on it.** The register port no longer takes an acknowledge that a
core reset cut off, so an interrupted access is carried out after the
reset. `SETPOINT` writes store 8 to 12, where the loop keeps the fill off
empty and below the 15 entries that its count can reach. `stor_tready`
changes only at `clk_stor` edges while the storage side runs through a core
reset, and the write side of each asynchronous FIFO, with the logic that
feeds it, takes its reset at its clock's edges. The design review, Review
of release 1.2, gives the failing cases (rows E1 to E4). The bench's
`reset_core` and `restart_regs` runs test the first three and fail on the
RTL of release 1.2 (`f5c1603`), and the bench keeps its twelve runs. Run
loop-1 (runs/loop_1.rst) chose the set point range and gives the lowest
`RATIO` of usable playback for the reset and largest gains, which the
specification, Rate loop gains, now states in place of the linear model's
bound.

Both designs are built side by side from an empty build folder in one clean
checkout of `2d8b756` (`make views THREADS=6` and `make views-lanes2
THREADS=7`, runs route-12 and lanes2-3). Route-12's first sign-off (at
`9674374`) failed one item, `electrical`: the descriptor's `dout1[9]`
carried 27.66 fF against its view's 27.56 fF at ss. The ECO stage now puts
a buffer beside each macro output loaded above 97% of its limit
(`841ff46`). The one-lane build was taken on from its ECO stage with it,
and its sign-off at `4a0a622` passed (29 checks; frozen, rebuilt, levels,
faults and record not applicable): setup +0.412 ns at ss, hold +0.050 ns at
ff, clk_core insertion 3.394 ns and skew 0.545 ns at ss. Its `--record`
gives the one-lane rows of runs/signoff.csv. The derivative (run lanes2-3,
runs/lanes2_3.rst) routed with 0 markers, and its ECO stage stopped: two
clock nets read 0.199 ns at tt against 0.150, one of them the descriptor's
`clk1` net with its one pin, which the leaf split cannot split. Between `2d8b756` and
`4a0a622` no stage input changed but the ECO stage's two scripts, and
flow/ci_checks.tcl, which no stage reads.

**Release 1.2 is the flow content of commit `77eea9d`, for both designs,
on the RTL before the mend.**
In two clean checkouts of one commit (`003b300`, whose stage inputs are
those of `77eea9d`), with the lock in place, the one-lane block's sign-off
ended SIGNOFF PASS for mudgee_rob (run route-11, runs/route_11.rst) and
`make signoff-lanes2 THREADS=8` ended SIGNOFF PASS for mudgee_rob_lanes2
(run lanes2-2, runs/lanes2_2.rst), each with `--record`, and every project
check passed on both final databases. The release bars then passed for each
design in the build that recorded its figures, at `4d0d64c`, which adds
those figures to runs/signoff.csv: `signoff run signoff/mudgee_rob.toml
--release` ended SIGNOFF PASS (30 passed) and `signoff run
signoff/mudgee_rob_lanes2.toml --release` SIGNOFF PASS (31 passed), record
among them. Neither build folder was empty at that commit: each was begun
empty at an earlier commit and moved forward with `git pull`, and a stage
is redone when its inputs' content changes, so every stage ran on the
content that its record names. The two designs were built in two checkouts,
not side by side in one. A clean checkout of `4d0d64c` begun with both
designs side by side was lost with its build folder before it ended, and the
one-checkout build is now that of the mended RTL above. Release 1.1
(`0a0cd37`, run route-10) was the last one-lane release built from an empty
folder.

The derivative's clk_core tree missed its limits in run lanes2-1 because of
its trunk, one crowded tap and the tree builder's depth (run tree-1,
runs/tree_1.rst). The clock tree stage was rebuilt at those causes for both
designs (run cts-4, runs/cts_4.rst): on the final databases clk_core
insertion at ss is 3.394 ns at one lane and 3.434 ns at two (4.575 in
lanes2-1), and unscheduled skew 0.532 and 0.508 ns (1.026).

### mudgee_rob, one lane

**Run route-11 is release 1.2's one-lane build: its sign-off run on the
final database of `77eea9d`'s flow content ended SIGNOFF PASS for
mudgee_rob** (29 checks passed; frozen, rebuilt, levels, faults and record
not applicable), and every project check passed: the skew check at ss, ff
and tt, hold cells, the scan shift through all eight chains, the reset X
check and the floorplan check. The run was started by `make -n signoff
THREADS=7`, under which GNU make still runs the recipe line that calls
make, and so the sign-off itself; the views and the project checks then ran
as their own targets (runs/route_11.rst gives the commands). Its
`--record` gives the one-lane rows of runs/signoff.csv. An earlier final
database of the build, at `0b4d89f`, failed the clock pin slew at tt
(156.54 ps on two south leaves of 24 registers); the ECO stage now splits
such a leaf, and the final figure is 146.0 ps. Figures in the one-lane
targets table are route-11's.

**Release 1.1 is commit `0a0cd37`, run route-10, signed off from an empty
build folder** (runs/route_10.rst), with its release bars passed in its own
build at `ca87360`. A metal-only ECO of release 1.1 starts from route-10's
own databases, since its tree came from a register order that no later
build repeats (runs/repeat_1.rst).

Since release 1.1 these inputs of the one-lane stages changed:

- synthesis: the top file reads `ROB_LANES`, and the flow passes
  `-DROB_LANES=1`. The netlist equals route-10's line for line once
  Yosys's `src` lines and the checkout path are removed (run synth-3,
  runs/synth_3.rst);
- floorplan, scan stitch, both SDCs and the floorplan check: the chains
  follow the specification's longest-chain rule, four clk_core chains of
  1,138 flops and two clk_stor chains of 600 instead of route-10's five of
  910 or 911 and one of 1,200, and the ports of chains 4 and 5 move to the
  storage side. The scan stitch destroys its spare tie cells in name order;
- clock trees: each macro's read and write registers are ordered by name
  (runs/repeat_1.rst), and the stage was rebuilt in run cts-4: a quartered
  south trunk, local leaves instead of the tree builder below the south
  taps, taps of their own for the south clock gates and two channel taps
  to a bank column (doc/flow.rst, Clock trees);
- detailed route: each antenna round's diodes are legalized with a site of
  padding each, since a diode against a tie cell stopped route-11's ECO
  stage (DPL-0033);
- ECO stage: each new antenna diode takes a site of padding of its own; a
  second round puts a repeater midway along the wire of a load that the
  first round left over the slew limit (route-11's descriptor `addr1[6]`,
  0.52 ns through both rounds before); and clock leaves over the pin slew
  limit at tt are split;
- finish and views: the hand-off views carry the design's name (for one
  lane still `mudgee_rob`), with a GDS copy `views/mudgee_rob.gds`.

**Release 1.0 is commit `7d04c08`, run route-5 (runs/route_5.rst),** not
signed off (SIGNOFF FAIL on the clock pin slew at tt). The repository holds
no tags; releases are named by commit.

The one-lane RTL was frozen at `ff2c941` with a core of 3,032.78 x
2,020.96 um in a die of 3,053.02 x 2,042.72 um (6,236,465 um2), which the
limits now hold as a ceiling of 6,236,500 um2 (the specification, Frozen
outline). Since then the top file changed only by the lane define.

### mudgee_rob_lanes2, two lanes

**Run lanes2-2 is release 1.2's derivative build: `make signoff-lanes2
THREADS=8` on the flow content of `77eea9d` ended SIGNOFF PASS for
mudgee_rob_lanes2** (30 checks passed; frozen, rebuilt, levels and record
not applicable), and every project check on its `final.odb` passed. An
earlier sign-off of the same build on the flow content of `0b4d89f` had
passed with the same figures: the ECO stage's leaf split, new at
`77eea9d`, lists no leaf on this database. The checkout was begun with an
empty build folder at `1136659` and moved forward with `git pull`, and
runs/lanes2_2.rst gives the commit and thread count of each stage. Its
`--record` gives the derivative's rows of runs/signoff.csv. Every
derivative figure below is from lanes2-2 unless marked.

- Lane choice: both lane counts pass every bench run, and the bench
  instantiates the top with no parameter override. The two-lane capacity
  run starts playback once eight blocks are valid, fails on any block
  declared missing or dropped, and gives 2.0001 samples per cycle and
  31.998 cycles per block over one interval. Its two faults, admission a
  cycle late per block (33.0 cycles per block) and one block per 40 cycles
  (blocks declared missing), each fail it, by hand and as the derivative's
  `[[fault]]` entries.
- Outline, frozen at 48% from the two-lane netlist (70,703 cells, run
  synth-3) with its scan twins and taps, at 1.5:1: a core of 3,098.56 x
  2,064.48 um (6,736 sites by 759 rows) in a die of 3,118.80 x 2,086.24
  um, or 6,506,565 um2. The floorplan check reads 48.0%.
- Placed timing at ss, before the tree with scan flops, clock gates, OCV
  and uncertainty in: +0.002 ns, within 5% of the period (at least
  -0.635 ns).
- Placement: the output FIFO lies at the east edge by the DAC pins (x 2,508
  to 3,049 um, the pins at 3,118.8 um), and the second Farrow lane beside
  the first.
- Layer plan: open. Every layer adjustment tried at global route moved the
  demand to met3 and met4 and made the slew and setup estimates worse
  (run layers-1), so the derivative keeps the one-lane settings and routes
  41% of its wire on met1 and 5% on met4.
- Clock trees: built by the rebuilt stage, clk_core insertion is 3.434 ns
  at ss (at most 3.5; 4.575 in lanes2-1) and unscheduled skew 0.508 ns (at
  most 0.7; 1.026), with the `sram_read` and `sram_write` offsets at +0.275
  and -0.075 ns and the capture rule's worst margins at +0.124 and
  +0.017 ns at ss and ff. The clock pin slew at tt is 142.97 ps.
- ECO: one round, every figure clean (setup +0.129 ns at ss, hold
  +0.042 ns at ff, no pin over the slew limit, no clock leaf over the pin
  slew limit at tt).
- Scan: five clk_core chains of 1,177 or 1,178 flops and one chain on each
  other domain (1,200, 103 and 122 flops), by the longest-chain rule.

### Open items

| item | state |
|---|---|
| mend after release 1.2 | RTL, bench and documents done (`2d8b756` onward). The one-lane block is signed off on it (run route-12, SIGNOFF PASS with every project check, `--record` in runs/signoff.csv). Open: the derivative's layout and sign-off (run lanes2-3: routed in the same clean checkout, its ECO stage stopped on two clock nets at 0.199 ns at tt against 0.150, one a single-pin net to the descriptor's `clk1` that the leaf split cannot take), and `--release` for each design in that build. The skew schedule's achieved tables and the integration notes still give release 1.2's figures; route-12's tables are in runs/ |
| release 1.2 | signed off on the RTL before the mend: both designs ended SIGNOFF PASS with `--record` and every project check on the flow content of `77eea9d`, and `--release` passed for each in its build at `4d0d64c`. Neither build was begun from an empty folder at that commit, and the two ran in two checkouts; the clean checkout begun to close that was lost with its build folder, and the one-checkout build from an empty folder is now that of the mended RTL |
| lowest usable `RATIO` | the linear model's bounds (0.0373 and 0.1463) put a pole at -1, and every run there underflowed. Run loop-1 found underflows at set point 8 in narrow bands up to 0.0804 and 0.0623 with the reset gains and 0.343 and 0.2907 with the largest (one lane and two), and the documents state 0.089, 0.069, 0.38 and 0.32, each about 10% above. The bounds rest on grids of 0.5% and 0.1% and one start phase; a band between the steps cannot be ruled out (runs/loop_1.rst) |
| clock pin slew at tt, one lane | closed: 146.0 ps in route-11 (at most 150). Its final database at `0b4d89f` read 156.54 ps on two south leaves of 24 registers (`clk_core_south_1_2_2_leaf_0` and `_2`), which the ECO stage now splits in two (`77eea9d`). The tree stage's leaf rule (24 registers within 180 um) was left alone, since a change there redoes both designs from the tree on. The derivative reads 142.97 ps |
| clk_core insertion and skew margins | the read clocks are the latest sinks, about +0.28 to +0.30 ns above nominal at ss against the schedule's +0.2, because the capture rule holds them about 0.4 ns above their capture registers; insertion delay leaves 0.106 ns at one lane and 0.066 ns at two at ss. At one lane the leaf split raised the unscheduled skew at ss from 0.455 to 0.532 ns (at most 0.7): the latest ordinary registers now sit on the far half of a split leaf, `clk_core_south_1_2_2_leaf_2_split` (runs/route_11.rst) |
| slew at ss | closed on both designs' final databases: 0 pins over 0.5 ns (route-11 worst 0.481 ns at bank 1's `addr1[3]`, lanes2-2 worst 0.439 ns at bank 4's `addr1[1]`). Global route puts a repeater in a bank-row gap or the corridor on each crossing wire whose routed estimate reaches 0.28 ns; the ECO stage puts a repeater beside a macro for a load across it, routes again with lifted guides a net that its reroute left over the limit, and in a second round repeats a slow load midway along its wire |
| antennas | closed: 0 nets in route-10, route-11 and lanes2-2. The detailed route stage's own antenna rounds legalize their diodes, and the ECO stage's antenna rounds mend what its reroute breaks |
| ECO stage | in the chain to GDS since route-9 (doc/flow.rst): it extracts the routed database, mends what the extracted wires break, routes what it changed, and works in up to two rounds, the second keeping the wires that the first laid |
| data-flow placement in the south region (one lane) | open. Without fences the placer keeps the data-flow order west to east: ingress, window, register port, reader and fill, interpolator, output FIFO (runs/route_9_units.txt). But the output FIFO sits about 800 um west of the DAC pins on the east edge. Unit fences (run place-7) cost 6.6 ns before repair (place-8), and port buffers fixed at their pins (run place-10) moved the FIFO only 19 um. The derivative's FIFO lies at the east edge |
| long met1 and met2 runs | open on both designs: met1, met2 and met4 carry 41%, 33% and 4.7% of route-11's routed wire (1.317, 1.077 and 0.150 m of 3.215 m) and 41%, 34% and 4.7% of lanes2-2's (1.667, 1.370 and 0.192 m of 4.084 m). The router fills the lower layers first where they have room, its `-resistance_aware` option left the split unchanged (run grt-1), and every layer adjustment tried moved demand up and made slew and setup worse (run layers-1). No per-net plan was added, since neither the tree nor the slew work needed one |
| size | 49,728 cells at synthesis of the mended RTL (49,746 in release 1.2) against the planned 38,000, 31% over, the function kept; the corrected planned size by unit is in runs/synth_2.rst, and the excess (the interpolator 13,728 and the reader 13,682 cells) is open for area recovery after release |
| surviving mutants | two of 30 on the mended RTL (28 caught, control 20 of 20). One is in the descriptor status queue: its case is proved unreachable under the window's pacing by k-induction and checked on the real window for 18 cycles from reset (tb/README.rst, Surviving mutant), where two hand-made mutants that the bench misses are listed too. The other holds `test_mode` at 0 in the core's edge-timed reset: it changes nothing while `test_mode` is low, as the interface requires in operation, and with `test_mode` high it gives the same reset two edges later, which no port rule tells apart; six runs with `test_mode` held high passed with and without it. It is open, without a test |
| repeated code | closed in the flow: the leaf block of flow/cts.tcl and the slow-load filter of flow/macro_repeaters.tcl are one procedure each (`leaf_buffer`, `slow_loads`) since release 1.2. On route-11's databases at its thread counts, the changed tree stage and ECO stage wrote databases equal to route-11's byte for byte (run refactor-1, runs/refactor_1.rst); the derivative was not run with them. The stamps redo both stages in a build of a later commit. What `duplicates` still lists in the flow is alike in shape alone: the antenna loops of the detailed route and ECO stages, and two fault targets in flow/flow.mk |

## Targets against results

### mudgee_rob

Figures from run route-12, on the mended RTL: its sign-off run at `4a0a622`
in `build/signoff/full` of the clean checkout, recorded in runs/signoff.csv,
and the project's own checks on the same `final.odb` with its extracted
SPEF. Route-11's figures (release 1.2, the RTL before the mend) follow in
the last column. Every figure on a path through the SRAMs rests on their
typical-only timing view and is an estimate.

| target | limit | route-12 | route-11 |
|---|---|---|---|
| output samples per core cycle (capacity run) | at least 0.99 (the bench asserts `LANES` - 0.01) | 1.000 | 1.000 |
| core cycles per admitted block (capacity run) | at most 32.2 | 32.048 | 32.048 |
| DAC port on the workload run | 61.44 MSps | 61.441 MSps out, 59.834 MSps admitted | the same |
| line and branch coverage | at least 90% | 99.58% and 98.84% | 99.57% and 99.29% |
| mutants caught | at least 85%, 70% of control | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| cells at synthesis, buffers and ties aside | at most 76,000 | 47,597 (49,728 in all) | 47,633 (49,746 in all) |
| setup slack, func, at ss, tt, ff | 0 or more | +0.412, +4.203, +4.723 ns | +0.477, +3.733, +4.433 ns |
| hold slack, func, at ss, tt, ff | 0 or more | +0.262, +0.112, +0.050 ns | +0.241, +0.094, +0.041 ns |
| setup and hold slack, shift, worst | 0 or more | +20.463, +0.050 ns | +19.571, +0.041 ns |
| clk_core insertion delay, ss and ff | at most 3.5 ns | 3.394, 1.330 ns | 3.394, 1.341 ns |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | 0.545, 0.202 ns | 0.532, 0.245 ns |
| other clocks' insertion delay and skew at ss | 3.5 and 0.6 ns | at most 1.842 and 0.111 ns | at most 1.852 and 0.078 ns |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | +0.310, +0.129 ns | +0.300, +0.127 ns |
| `sram_write` offset, ss and ff | 0 within 0.25 | -0.057, -0.017 ns | -0.098, -0.033 ns |
| capture rule, nine macros, ss and ff | margin 0 or more | +0.128, +0.049 ns worst (bank 2) | +0.127, +0.048 ns |
| clock pin slew at tt | at most 150 ps | 146.2 ps | 146.0 ps |
| port skew | at most 0.5 ns (1.5 in shift) | 0.118 ns (0.309 ns in shift) | 0.129 ns (0.301 ns in shift) |
| hold buffers | at most 8% of cell area | 0.17% (116 cells) | 0.17% (115 cells) |
| slew at ss | at most 0.5 ns | 0 pins over, worst 0.443 ns | 0 pins over, worst 0.481 ns |
| capacitance and fanout | within the limits | pass (after the ECO's output buffers) | pass |
| routing markers, antennas, global route overflow | 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (the kit's deck) and LVS | clean | pass (SRAMs as the kit's black boxes, density not checked) | pass |
| equivalence, gate-level runs, crossings | pass | pass | pass |
| static IR drop, VDD and VSS, fed at both ends of every met5 strap | at most 3% | 0.32% (5.85 mV) | 0.32% (5.79 mV) |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 133.1 mW | 132.7 mW |
| cell area and wire | reported | 610,723 um2, 3.210 m | 608,425 um2, 3.215 m |
| scan shift through all eight chains, final netlist | every bit | 27,848 bits, none wrong (chains of 1,139 or 1,138, 601 or 600, 71 and 124 flops) | 27,824 bits, none wrong |
| no control output unknown after each reset (Icarus) | none | 50 checks pass | 50 checks pass |
| floorplan and scan rules | every rule | pass | pass |
| two-lane build (`make bench-lanes2`), descriptor queue proofs (`make formal-descriptor`) | pass | pass in CI's dry run at `9674374` | pass in CI |
| release bars (`--release`) | pass | not run | pass at `4d0d64c` |

### mudgee_rob_lanes2, two lanes

**Run lanes2-2 is release 1.2's derivative build: `make signoff-lanes2
THREADS=8` on the flow content of `77eea9d` ended SIGNOFF PASS for
mudgee_rob_lanes2** (30 checks passed; frozen, rebuilt, levels and record
not applicable), and every project check on its `final.odb` passed. An
earlier sign-off of the same build on the flow content of `0b4d89f` had
passed with the same figures: the ECO stage's leaf split, new at
`77eea9d`, lists no leaf on this database. The checkout was begun with an
empty build folder at `1136659` and moved forward with `git pull`, and
runs/lanes2_2.rst gives the commit and thread count of each stage. Its
`--record` gives the derivative's rows of runs/signoff.csv. Every
derivative figure below is from lanes2-2 unless marked.

- Lane choice: both lane counts pass every bench run, and the bench
  instantiates the top with no parameter override. The two-lane capacity
  run starts playback once eight blocks are valid, fails on any block
  declared missing or dropped, and gives 2.0001 samples per cycle and
  31.998 cycles per block over one interval. Its two faults, admission a
  cycle late per block (33.0 cycles per block) and one block per 40 cycles
  (blocks declared missing), each fail it, by hand and as the derivative's
  `[[fault]]` entries.
- Outline, frozen at 48% from the two-lane netlist (70,703 cells, run
  synth-3) with its scan twins and taps, at 1.5:1: a core of 3,098.56 x
  2,064.48 um (6,736 sites by 759 rows) in a die of 3,118.80 x 2,086.24
  um, or 6,506,565 um2. The floorplan check reads 48.0%.
- Placed timing at ss, before the tree with scan flops, clock gates, OCV
  and uncertainty in: +0.002 ns, within 5% of the period (at least
  -0.635 ns).
- Placement: the output FIFO lies at the east edge by the DAC pins (x 2,508
  to 3,049 um, the pins at 3,118.8 um), and the second Farrow lane beside
  the first.
- Layer plan: open. Every layer adjustment tried at global route moved the
  demand to met3 and met4 and made the slew and setup estimates worse
  (run layers-1), so the derivative keeps the one-lane settings and routes
  41% of its wire on met1 and 5% on met4.
- Clock trees: built by the rebuilt stage, clk_core insertion is 3.434 ns
  at ss (at most 3.5; 4.575 in lanes2-1) and unscheduled skew 0.508 ns (at
  most 0.7; 1.026), with the `sram_read` and `sram_write` offsets at +0.275
  and -0.075 ns and the capture rule's worst margins at +0.124 and
  +0.017 ns at ss and ff. The clock pin slew at tt is 142.97 ps.
- ECO: one round, every figure clean (setup +0.129 ns at ss, hold
  +0.042 ns at ff, no pin over the slew limit, no clock leaf over the pin
  slew limit at tt).
- Scan: five clk_core chains of 1,177 or 1,178 flops and one chain on each
  other domain (1,200, 103 and 122 flops), by the longest-chain rule.

### Open items

| item | state |
|---|---|
| mend after release 1.2 | RTL, bench and documents done (`2d8b756` onward). The one-lane block is signed off on it (run route-12, SIGNOFF PASS with every project check, `--record` in runs/signoff.csv). Open: the derivative's layout and sign-off (run lanes2-3: routed in the same clean checkout, its ECO stage stopped on two clock nets at 0.199 ns at tt against 0.150, one a single-pin net to the descriptor's `clk1` that the leaf split cannot take), and `--release` for each design in that build. The skew schedule's achieved tables and the integration notes still give release 1.2's figures; route-12's tables are in runs/ |
| release 1.2 | signed off on the RTL before the mend: both designs ended SIGNOFF PASS with `--record` and every project check on the flow content of `77eea9d`, and `--release` passed for each in its build at `4d0d64c`. Neither build was begun from an empty folder at that commit, and the two ran in two checkouts; the clean checkout begun to close that was lost with its build folder, and the one-checkout build from an empty folder is now that of the mended RTL |
| lowest usable `RATIO` | the linear model's bounds (0.0373 and 0.1463) put a pole at -1, and every run there underflowed. Run loop-1 found underflows at set point 8 in narrow bands up to 0.0804 and 0.0623 with the reset gains and 0.343 and 0.2907 with the largest (one lane and two), and the documents state 0.089, 0.069, 0.38 and 0.32, each about 10% above. The bounds rest on grids of 0.5% and 0.1% and one start phase; a band between the steps cannot be ruled out (runs/loop_1.rst) |
| clock pin slew at tt, one lane | closed: 146.0 ps in route-11 (at most 150). Its final database at `0b4d89f` read 156.54 ps on two south leaves of 24 registers (`clk_core_south_1_2_2_leaf_0` and `_2`), which the ECO stage now splits in two (`77eea9d`). The tree stage's leaf rule (24 registers within 180 um) was left alone, since a change there redoes both designs from the tree on. The derivative reads 142.97 ps |
| clk_core insertion and skew margins | the read clocks are the latest sinks, about +0.28 to +0.30 ns above nominal at ss against the schedule's +0.2, because the capture rule holds them about 0.4 ns above their capture registers; insertion delay leaves 0.106 ns at one lane and 0.066 ns at two at ss. At one lane the leaf split raised the unscheduled skew at ss from 0.455 to 0.532 ns (at most 0.7): the latest ordinary registers now sit on the far half of a split leaf, `clk_core_south_1_2_2_leaf_2_split` (runs/route_11.rst) |
| slew at ss | closed on both designs' final databases: 0 pins over 0.5 ns (route-11 worst 0.481 ns at bank 1's `addr1[3]`, lanes2-2 worst 0.439 ns at bank 4's `addr1[1]`). Global route puts a repeater in a bank-row gap or the corridor on each crossing wire whose routed estimate reaches 0.28 ns; the ECO stage puts a repeater beside a macro for a load across it, routes again with lifted guides a net that its reroute left over the limit, and in a second round repeats a slow load midway along its wire |
| antennas | closed: 0 nets in route-10, route-11 and lanes2-2. The detailed route stage's own antenna rounds legalize their diodes, and the ECO stage's antenna rounds mend what its reroute breaks |
| ECO stage | in the chain to GDS since route-9 (doc/flow.rst): it extracts the routed database, mends what the extracted wires break, routes what it changed, and works in up to two rounds, the second keeping the wires that the first laid |
| data-flow placement in the south region (one lane) | open. Without fences the placer keeps the data-flow order west to east: ingress, window, register port, reader and fill, interpolator, output FIFO (runs/route_9_units.txt). But the output FIFO sits about 800 um west of the DAC pins on the east edge. Unit fences (run place-7) cost 6.6 ns before repair (place-8), and port buffers fixed at their pins (run place-10) moved the FIFO only 19 um. The derivative's FIFO lies at the east edge |
| long met1 and met2 runs | open on both designs: met1, met2 and met4 carry 41%, 33% and 4.7% of route-11's routed wire (1.317, 1.077 and 0.150 m of 3.215 m) and 41%, 34% and 4.7% of lanes2-2's (1.667, 1.370 and 0.192 m of 4.084 m). The router fills the lower layers first where they have room, its `-resistance_aware` option left the split unchanged (run grt-1), and every layer adjustment tried moved demand up and made slew and setup worse (run layers-1). No per-net plan was added, since neither the tree nor the slew work needed one |
| size | 49,728 cells at synthesis of the mended RTL (49,746 in release 1.2) against the planned 38,000, 31% over, the function kept; the corrected planned size by unit is in runs/synth_2.rst, and the excess (the interpolator 13,728 and the reader 13,682 cells) is open for area recovery after release |
| surviving mutants | two of 30 on the mended RTL (28 caught, control 20 of 20). One is in the descriptor status queue: its case is proved unreachable under the window's pacing by k-induction and checked on the real window for 18 cycles from reset (tb/README.rst, Surviving mutant), where two hand-made mutants that the bench misses are listed too. The other holds `test_mode` at 0 in the core's edge-timed reset: it changes nothing while `test_mode` is low, as the interface requires in operation, and with `test_mode` high it gives the same reset two edges later, which no port rule tells apart; six runs with `test_mode` held high passed with and without it. It is open, without a test |
| repeated code | closed in the flow: the leaf block of flow/cts.tcl and the slow-load filter of flow/macro_repeaters.tcl are one procedure each (`leaf_buffer`, `slow_loads`) since release 1.2. On route-11's databases at its thread counts, the changed tree stage and ECO stage wrote databases equal to route-11's byte for byte (run refactor-1, runs/refactor_1.rst); the derivative was not run with them. The stamps redo both stages in a build of a later commit. What `duplicates` still lists in the flow is alike in shape alone: the antenna loops of the detailed route and ECO stages, and two fault targets in flow/flow.mk |

## Targets against results

### mudgee_rob

Figures from run route-11, release 1.2 (the flow content of `77eea9d`, the
RTL before the mend): its
sign-off run in `build/signoff/full` of its checkout, recorded in
runs/signoff.csv, and the project's own checks on the same `final.odb` with
its extracted SPEF. Route-10's figures (release 1.1, `0a0cd37`) follow in
the last column. Every figure on a path through the SRAMs rests on their
typical-only timing view and is an estimate.

| target | limit | route-11 | route-10 |
|---|---|---|---|
| output samples per core cycle (capacity run) | at least 0.99 (the bench asserts `LANES` - 0.01) | 1.000 | 1.000 |
| core cycles per admitted block (capacity run) | at most 32.2 | 32.048 | 32.048 |
| DAC port on the workload run | 61.44 MSps | 61.441 MSps out, 59.834 MSps admitted | the same |
| line and branch coverage | at least 90% | 99.57% and 99.29% | the same |
| mutants caught | at least 85%, 70% of control | 29 of 30, 20 of 20 | the same |
| cells at synthesis, buffers and ties aside | at most 76,000 | 47,633 (49,746 in all) | the same |
| utilization before the tree and repair | 48% within one point | 47.8% | 47.8% (route-8) |
| setup slack, func, at ss, tt, ff | 0 or more | +0.477, +3.733, +4.433 ns | +0.567, +4.156, +4.693 ns |
| hold slack, func, at ss, tt, ff | 0 or more | +0.241, +0.094, +0.041 ns | +0.270, +0.099, +0.036 ns |
| setup and hold slack, shift, worst | 0 or more | +19.571, +0.041 ns | +20.359, +0.036 ns |
| clk_core insertion delay, ss and ff | at most 3.5 ns | 3.394, 1.341 ns | 3.346, 1.330 ns |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | 0.532, 0.245 ns | 0.541, 0.230 ns |
| other clocks' insertion delay and skew at ss | 3.5 and 0.6 ns | at most 1.852 and 0.078 ns | at most 1.877 and 0.118 ns |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | +0.300, +0.127 ns | +0.227, +0.117 ns |
| `sram_write` offset, ss and ff | 0 within 0.25 | -0.098, -0.033 ns | -0.013, +0.001 ns |
| capture rule, nine macros, ss and ff | margin 0 or more | +0.127, +0.048 ns worst (banks 2 and 3) | +0.164, +0.052 ns |
| clock pin slew at tt | at most 150 ps | 146.0 ps | 144.09 ps |
| port skew | at most 0.5 ns (1.5 in shift) | 0.129 ns (0.301 ns in shift) | 0.197 ns (0.312 ns in shift) |
| hold buffers | at most 8% of cell area | 0.17% (115 cells) | 0.14% (91 cells) |
| slew at ss | at most 0.5 ns | 0 pins over, worst 0.481 ns | 0 pins over, worst 0.467 ns |
| capacitance and fanout | within the limits | pass | pass |
| routing markers, antennas, global route overflow | 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (the kit's deck) and LVS | clean | pass (SRAMs as the kit's black boxes, density not checked) | pass |
| equivalence, gate-level runs, crossings | pass | pass | pass |
| static IR drop, VDD and VSS, fed at both ends of every met5 strap | at most 3% | 0.32% (5.79 mV, VSS) | 0.33% (5.95 mV) |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 132.7 mW | 134.5 mW |
| cell area and wire | reported | 608,425 um2, 3.215 m | 611,215 um2, 3.199 m |
| scan shift through all eight chains, final netlist | every bit | 27,824 bits, none wrong (chains of 1,138, 600, 71 and 122 flops) | 29,312 bits, none wrong (its other chains) |
| no control output unknown after each reset (Icarus) | none | 50 checks pass | 50 checks pass |
| floorplan and scan rules | every rule | pass | pass |
| two-lane build (`make bench-lanes2`), descriptor queue proofs (`make formal-descriptor`) | pass | pass in CI | pass in CI |

### mudgee_rob_lanes2

Figures from run lanes2-2, on the flow content of `77eea9d` (the RTL before
the mend): its sign-off
run in `build/lanes2/signoff/full` of its checkout at `003b300`, recorded in
runs/signoff.csv under the derivative's name (the same figures as its
earlier sign-off at `1ceb8a9`), and the project's own checks
that `make signoff-lanes2` ran on the same `final.odb` with its extracted
SPEF. Figures on a path through the SRAMs are estimates, as for one lane.

| target | limit | result |
|---|---|---|
| output samples per core cycle (two-lane capacity run) | at least 1.99 | 2.0001 |
| core cycles per admitted block, same interval | at most 32.16 | 31.998 |
| capacity faults: one cycle late per block, one block per 40 cycles | each fails the run | both fail (33.0 cycles per block; blocks declared missing) |
| cells at synthesis | at most 76,000 | 70,703 |
| die | frozen outline, at most 6,506,600 um2 | 3,118.80 x 2,086.24 um, 6,506,565 um2 |
| utilization before the tree and repair | 48% within one point | 48.0% |
| placed setup slack at ss, ideal clocks | at least -0.635 ns (5% of the period) | +0.002 ns |
| setup slack, func, at ss, tt, ff | 0 or more | +0.127, +4.172, +4.698 ns |
| hold slack, func, at ss, tt, ff | 0 or more | +0.211, +0.086, +0.035 ns |
| setup and hold slack, shift, worst | 0 or more | +20.442, +0.035 ns |
| slew at ss | at most 0.5 ns | 0 pins over, worst 0.439 ns |
| clock pin slew at tt (sign-off) | at most 150 ps | 142.97 ps |
| port skew | at most 0.5 ns (1.5 in shift) | 0.144 ns (0.270 ns in shift) |
| routing markers, antennas, DRC and LVS | clean | 0, 0, pass, pass |
| static IR drop, the worse rail | at most 3% | 0.39% (7.05 mV) |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 159.0 mW |
| wire, met1 / met2 / met3 / met4 | reported | 4.08 m: 1.667 / 1.370 / 0.854 / 0.192 m |
| other sign-off checks (lock, size, design, structure, bench, equivalence, crossings, mutants, coverage, gate-level runs, grid, placement, macros, corners, parasitics, clocks, SDC, constraints, exceptions, RTL, goals, faults) | pass | pass |
| clk_core insertion delay, ss and ff | at most 3.5 ns | 3.434, 1.354 ns |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | 0.508, 0.223 ns |
| other clocks' insertion delay and skew at ss | 3.5 and 0.6 ns | at most 1.816 and 0.085 ns |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | +0.275, +0.122 ns |
| `sram_write` offset, ss and ff | 0 within 0.25 | -0.075, -0.012 ns |
| capture rule, nine macros, ss and ff | margin 0 or more | +0.124 ns (bank 2), +0.017 ns (descriptor) |
| clock pin slew at tt (own check) | at most 150 ps | 143 ps |
| hold buffers | at most 8% of cell area | 0.10% (90 cells) |
| scan shift through all eight chains, final netlist | every bit | 29,312 bits, none wrong |
| no control output unknown after each reset (Icarus, two lanes) | none | 50 checks pass |
| floorplan and scan rules | every rule | pass (outline, utilization, banks, pins, chains by the rule) |

## Using the repository

The project needs the installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, OpenROAD-flow-scripts, Verilator, Icarus Verilog,
SymbiYosys with yices, KLayout and the sky130A kit with its SRAM macros.
Link `build/` to a folder of your own before the first run if you like, and
leave it out of the repository.

| command | what it does |
|---|---|
| `make ci` | the test command, run by scripts/ci.sh: signoff's lock, design, bench, coverage and mutants, the derivative's lock, design and bench, the two-lane bench, the descriptor queue proofs, the reset X check, the flow through CI's own global placement (without the placer's timing-driven repair, in `build/flow_ci/`) and the scan stitch with its own checks (the feed table among them), the scan shift simulation and signoff's early run on that placement, and the derivative's synthesis and floorplan to its scan flops with signoff's early run on them |
| `make check-early`, `make check-early-floorplan` | signoff's early run on the global placement, or on the scan stage's database (`make check-early-floorplan-lanes2` for the derivative, as in CI) |
| `make signoff-lanes2`, `make place-lanes2` and every stage target with `-lanes2` | the same for the two-lane derivative `mudgee_rob_lanes2`, in `build/lanes2/` with signoff/mudgee_rob_lanes2.toml |
| `make signoff` | rebuilds everything to GDS and the hand-off views, runs the whole sign-off with `--record`, then the skew and hold-buffer checks on the final database, the scan shift on the final netlist, the reset X check and the floorplan check |
| `make bench`, `make bench-lanes2` | the testbench runs, built with Verilator, at one lane and at two |
| `make formal-descriptor`, `make formal-descriptor-driven` | the descriptor queue proofs; the second, on the real window, takes 10 to 40 minutes and runs outside CI |
| `make reset-xcheck` | the four-state reset check in Icarus Verilog |
| `make model` | the Murphi models of the window protocol (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the flow stages, each redone only when its inputs' content changes |
| `make skew-check`, `make skew-check-final` | the skew schedule, insertion, skew, capture rule and hold-buffer checks after the tree or on the final database |
| `python3 scripts/loop_sweep/run_sweep.py [sweeps]` | closed-loop runs of the RTL for the rate loop (outside CI): the set point table, the search for the lowest usable `RATIO`, repeats, dense grids, and `bounds`, which fails on an underflow above a bound that the documents state (runs/loop_1.rst) |
| `make power-sources-check` | compares signoff/power_sources.toml (signoff/mudgee_rob_lanes2.power_sources.toml with `LANES=2`) with the power grid (regenerate it with scripts/power_sources.tcl) |

Every stage runs at 8 threads unless you set `THREADS`. The test command is
`make ci`, which runs scripts/ci.sh. It makes each target in a make of its
own and prints the target's time. The bench and proof targets run one after
another, and then the one-lane flow and its checks run beside the
derivative's synthesis, floorplan and early run, which take about one
thread each. At commit `c0ea0ec` it passed in a clean clone with an empty
HOME (`.ci/run`, 8 threads) in 1,147 s (19 minutes), against CI's limit of
180 minutes. The times below are those that scripts/ci.sh printed in that
run. The run at `1dc50ff`, without the derivative's early run, took 3,295
s. CI's run of commit `003b300`, with the derivative's early run, passed in
1,072 s. A dry run of `.ci/run` in a clean clone of `86df995` with an empty
HOME passed in 1,248 s while two flow builds shared the machine. A later
dry run in a clean clone of `e789689`, on a machine that two flow builds
shared, passed in 1,210 s. On the mended RTL a dry run in a clean clone of
`9674374` with an empty HOME passed in 969 s while two flow builds shared
the machine, and one of `13fe3f3`, whose later commits change only records
and the README, passed in 926 s.

| target | what it judges | time (s) |
|---|---|---|
| `check-bench` | signoff's lock, design, bench, coverage and mutants for one lane | 206 |
| `check-bench-lanes2` | signoff's lock, design and bench for the derivative | 97 |
| `bench-lanes2` | the project's bench at two lanes, its Verilator build and 12 runs | 81 |
| `formal-descriptor` | the descriptor queue proofs | 10 |
| `reset-xcheck` | the reset X check in Icarus Verilog | 14 |
| `flow-ci` | synthesis to the scan stitch with CI's placement, the flow checks, the feed table and the floorplan and scan rules | 413 |
| `scan-shift` | the scan shift through every chain of CI's stitched netlist | 108 |
| `check-early` | signoff's early run on CI's placement | 218 |
| `check-early-floorplan-lanes2` | the derivative's synthesis, floorplan and scan flops, and signoff's early run on them, beside the three targets above | 461 |
| `make ci` | every target above, the last group in 739 s | 1,147 |

### CI's placement

`make ci` sets `QUICK_PLACE=1`, and no other target does. Global placement
then runs flow/global_place_quick.tcl, which sources flow/global_place.tcl
unchanged but places by wire length alone, without the placer's
timing-driven repair. That repair runs on one thread and took about 26 of
the stage's 30 minutes when CI at `1057958` was timed at 6 threads. The
placement and the scan stitch are written to `build/flow_ci/`
(`4_1_global.odb`, `4_2_stitch.odb`, `4_2_stitch.v` and
`reports/scan_chains.txt`), which no later stage reads, so a full build
never starts from them. Synthesis, the floorplan, the power grid and the
scan flops are the full flow's own stages in `build/flow/`.

CI therefore judges a placement with the full flow's netlist, ties, port
buffers and fixed capture registers, but none of the placer's repair
buffers:

- the flow checks, in which both modes' constraints match, every exception
  covers a path, no endpoint is unconstrained, the macros are legal and
  every supply pin is on its net
- the floorplan and scan rules, with the keep-out densities of the
  wire-length placement and the chains stitched on it
- the scan shift through the chains of that stitched netlist
- signoff's early run, whose tap rule judges the cells of that placement

The slack that global placement prints in `build/flow_ci/` is that of
unrepaired nets and means nothing. `make flow-ci`, `make scan-shift` and
`make check-early` without `QUICK_PLACE` judge the full flow's placement in
`build/flow/` as before.

CI builds the derivative only to its scan flops,
`build/lanes2/flow/3_scan.odb`, since its global placement took 57 minutes
in run lanes2-1. `make check-early-floorplan-lanes2` runs signoff's early
run on that database. It judges both modes' constraints and exceptions, and
the taps by the rows alone, because no other cell is placed yet.
