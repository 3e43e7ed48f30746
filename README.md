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

![Routed design of run route-12, the one-lane build on the mended RTL: eight banks in two rows along the north edge with the read channel between them, the descriptor macro and the logic in the south region](runs/route_12_routed.png)

The interface specification (doc/interface.rst) gives everything seen at the
ports and registers, the specification (doc/specification.rst) the plan,
floorplan, clocking and derived budgets, doc/flow.rst the flow,
doc/integration.rst the integration notes and doc/skew_schedule.rst the
written skew schedule.

## Status

The repository builds two designs from one RTL: the one-lane block
`mudgee_rob` and the two-lane derivative `mudgee_rob_lanes2` for the
122.88 MSps grade, which serves a pair of samples on every rising edge of
`clk_dac`. The define `ROB_LANES` chooses the lane count for the RTL and
the bench, and each design has its own configuration, build folder and
targets (`make signoff` and `make signoff-lanes2`; doc/flow.rst).

**On the mended RTL both designs are signed off and their release bars
pass, built side by side from an empty build folder in one clean checkout.
Run route-12 ended SIGNOFF PASS for `mudgee_rob` and run lanes2-4 for
`mudgee_rob_lanes2`, each with `--record` and every project check, at
`02a819d`, and `--release` passed for each in that build at `943af8d`.**

The RTL mends three faults of release 1.2 at both lane counts (`2d8b756`).
The register port no longer takes an acknowledge that a core reset cut
off, so an interrupted access is carried out after the reset. `SETPOINT`
writes store 8 to 12, where the loop keeps the fill off empty and below the
15 entries that its count can reach. `stor_tready` changes only at
`clk_stor` edges while the storage side runs through a core reset, and the
write side of each asynchronous FIFO, with the logic that feeds it, takes
its reset at its clock's edges. The design review, Review of release 1.2,
gives the failing cases (rows E1 to E4). The bench's `reset_core` and
`restart_regs` runs test the first three and fail on the RTL of release
1.2 (`f5c1603`), and the bench keeps its twelve runs. Run loop-1
(runs/loop_1.rst) chose the set point range and gives the lowest `RATIO`
of usable playback for the reset and largest gains, which the
specification, Rate loop gains, states.

### How the two builds ran

Both designs were built side by side from an empty build folder in one
clean checkout of `2d8b756` (`make views THREADS=6` and `make
views-lanes2 THREADS=7`). The checkout was then moved forward with `git
pull`, and a stage is redone when its inputs' content changes. After
`2d8b756` only the ECO stage's scripts changed among the stage inputs
(flow/ci_checks.tcl also changed, which no stage reads):

- `841ff46`: a buffer beside each macro output loaded above 97% of its
  limit. Route-12's first final database failed `electrical` on the
  descriptor's `dout1[9]` (27.66 fF against 27.56 fF).
- `af7dead`: a clock net with one load over the pin slew limit at tt has
  its driver moved to the next drive strength of its family. Lanes2-3's
  ECO stage had stopped on the descriptor's `clk1` net (0.161 ns at tt),
  which the leaf split cannot split.
- `f338dca`: a register that the tree builder left on one of its inner
  nets is hung on the nearest leaf below. Lanes2-3's sign-off at `af7dead`
  failed port skew on clk_stor: `ingress/beat_data[19]`, on the level-2
  net, came 0.514 ns ahead of the port registers' mean at ss.
- `2987882`: a first ECO round that ends worse only in slow pins or loaded
  macro outputs starts the second round, whose buffers mend them.
  Lanes2-3's round at `f338dca` had left the descriptor's `dout1[31]` at
  35.8 fF and was dropped.
- `8648bf8` and `65ac901`: a macro clock pin late at ss over the tree
  stage's insertion guard has the delay cell ahead of its driver swapped
  for the master that leaves the most room to that guard and to the
  capture guard. Lanes2-3's skew check had read a clk_core insertion delay
  of 3.552 ns at ss at the descriptor's `clk1`. At `8648bf8` a capture
  guard of 50 ps ruled out every trial, and the run was stopped.

At `65ac901` the ECO stage, finish and the views ran again for both
designs (`make views THREADS=6` and `make views-lanes2 THREADS=8`). The
one-lane stage found no macro clock pin over the guard and wrote the same
`7_eco.odb` and `final.odb`, byte for byte, as at `841ff46`. The
derivative's first round swapped the descriptor's first read clock delay
cell to `clkdlybuf4s18_1` and ended with every figure clean (run lanes2-4).
At `02a819d`, `make signoff THREADS=6` and `make signoff-lanes2 THREADS=8`
ran side by side, each with `--record` and every project check, and
`signoff run ... --release` ran for each design in the same build at
`943af8d`, whose runs/signoff.csv holds the recorded rows
(runs/route_12.rst, runs/lanes2_4.rst). `91b02fc`, later, adds the
shared tree procedures to the ECO stage's inputs, which redid the ECO
stage. At `146d006` both designs' ECO stage, finish and views ran again
at the same thread counts and wrote the same `7_eco.odb` and `final.odb`,
byte for byte.

### Releases

- **Release 1.3, both designs on the mended RTL, is the flow content of
  `146d006`**, which builds the databases signed off at `02a819d`, byte
  for byte (the commits between differ in documents, records, the bench
  notes and the ECO stage's list of inputs): the one-lane block (run
  route-12) and the derivative (run lanes2-4) each ended SIGNOFF PASS with
  `--record` and every project check at `02a819d`, and `--release` passed
  for each in its build at `943af8d`. The one-lane block's release bars had
  passed on the same database at `2987882`.
- **Release 1.2** is the flow content of `77eea9d`, on the RTL before the
  mend. The one-lane block (run route-11) and the derivative (run lanes2-2)
  each ended SIGNOFF PASS with `--record` and every project check, and
  `--release` passed for each in its build at `4d0d64c`. Each build folder
  was begun empty at an earlier commit and moved forward with `git pull`,
  in two checkouts (runs/route_11.rst, runs/lanes2_2.rst).
- **Release 1.1** is commit `0a0cd37`, run route-10, signed off from an
  empty build folder, with its release bars passed at `ca87360`
  (runs/route_10.rst). A metal-only ECO of release 1.1 starts from
  route-10's own databases, since its tree came from a register order that
  no later build repeats (runs/repeat_1.rst).
- **Release 1.0** is commit `7d04c08`, run route-5 (runs/route_5.rst), not
  signed off (SIGNOFF FAIL on the clock pin slew at tt).

The repository holds no tags; releases are named by commit. The one-lane
RTL was frozen at `ff2c941` with a core of 3,032.78 x 2,020.96 um in a die
of 3,053.02 x 2,042.72 um (6,236,465 um2), which the limits hold as a
ceiling of 6,236,500 um2 (the specification, Frozen outline). Since then
the top file changed by the lane define and the mend.

### mudgee_rob_lanes2, two lanes

The figures below are run lanes2-4's unless marked.

- Lane choice: both lane counts pass every bench run, and the bench
  instantiates the top with no parameter override. The two-lane capacity
  run starts playback once eight blocks are valid, fails on any block
  declared missing or dropped, and gives 2.0001 samples per cycle and
  31.998 cycles per block over one interval. Its two faults, admission a
  cycle late per block (33.0 cycles per block) and one block per 40 cycles
  (blocks declared missing), each fail it, by hand and as the derivative's
  `[[fault]]` entries.
- Outline, frozen at 48% from the two-lane netlist of release 1.2 (70,703
  cells, run synth-3) with its scan twins and taps, at 1.5:1: a core of
  3,098.56 x 2,064.48 um (6,736 sites by 759 rows) in a die of 3,118.80 x
  2,086.24 um, or 6,506,565 um2. The mended RTL gives 70,680 cells, and the
  floorplan check reads 48.0%.
- Placement: the output FIFO lies at the east edge by the DAC pins, and the
  second Farrow lane beside the first.
- Layer plan: open. Every layer adjustment tried at global route moved the
  demand to met3 and met4 and made the slew and setup estimates worse
  (run layers-1), so the derivative keeps the one-lane settings.
- Scan: five clk_core chains of 1,177 or 1,178 flops and one chain on each
  other domain (1,201, 103 and 124 flops), by the longest-chain rule.

### Open items

| item | state |
|---|---|
| mend after release 1.2 | closed at both lane counts: RTL, bench and documents (`2d8b756`), and both designs laid out, signed off with every project check and through their release bars (runs route-12 and lanes2-4). The derivative's clk_core insertion delay at ss, 3.552 ns in lanes2-3, is 3.451 ns since the ECO stage quickens a macro clock pin that is late at ss (doc/flow.rst, ECO) |
| release from one checkout begun empty | closed: route-12 and lanes2-4 (which continues lanes2-3) began from an empty build folder in one clean checkout of `2d8b756`, moved forward with `git pull`, and ended SIGNOFF PASS with `--record` and every project check at `02a819d`; `--release` passed for each in that build at `943af8d` |
| lowest usable `RATIO` | the linear model's bounds (0.0373 and 0.1463) put a pole at -1, and every run there underflowed. Run loop-1 found underflows at set point 8 in narrow bands up to 0.0804 and 0.0623 with the reset gains and 0.343 and 0.2907 with the largest (one lane and two), and the documents state 0.089, 0.069, 0.38 and 0.32, each about 10% above. The bounds rest on grids of 0.5% and 0.1% and one start phase; a band between the steps cannot be ruled out (runs/loop_1.rst) |
| clock pin slew at tt | met: 146.2 ps in route-12 and 142.37 ps in lanes2-4 (at most 150). Route-12's worst pin in the project's check, 0.148 ns, is the descriptor's `clk1`. The ECO stage splits a leaf whose register clock pins break the limit, strengthens the driver of a net with one such load, and first hangs a register that the tree builder left on an inner net on a leaf below (doc/flow.rst, ECO). The tree stage's leaf rule (24 registers within 180 um) was left alone, since a change there redoes both designs from the tree on |
| clk_core insertion and skew margins | the read clocks are the latest sinks, about +0.27 to +0.37 ns above nominal at ss against the schedule's +0.2, because the capture rule holds them about 0.4 ns above their capture registers; insertion delay leaves 0.106 ns at one lane at ss and 0.049 ns at two, where the descriptor's read clock is the latest sink. Unscheduled skew at ss is 0.545 ns at one lane and 0.493 ns at two (at most 0.7) |
| slew at ss | closed on both designs' final databases: 0 pins over 0.5 ns (route-12 worst 0.443 ns at bank 7's `addr0[1]`, lanes2-4 worst 0.438 ns at the descriptor's `addr1[0]`). Global route puts a repeater in a bank-row gap or the corridor on each crossing wire whose routed estimate reaches 0.28 ns; the ECO stage puts a repeater beside a macro for a load across it, buffers a macro output loaded above 97% of its limit, routes again with lifted guides a net that its reroute left over the limit, and in a second round repeats a slow load midway along its wire |
| antennas | closed: 0 nets in route-12 and lanes2-4. The detailed route stage's own antenna rounds legalize their diodes, and the ECO stage's antenna rounds mend what its reroute breaks |
| ECO stage | in the chain to GDS since route-9 (doc/flow.rst): it extracts the routed database, mends what the extracted wires break, routes what it changed, and works in up to two rounds, the second keeping the wires that the first laid. On route-12 it took two rounds, on lanes2-4 one |
| data-flow placement in the south region (one lane) | open. Without fences the placer keeps the data-flow order west to east: ingress, window, register port, reader and fill, interpolator, output FIFO (runs/route_9_units.txt). But the output FIFO sits about 800 um west of the DAC pins on the east edge. Unit fences (run place-7) cost 6.6 ns before repair (place-8), and port buffers fixed at their pins (run place-10) moved the FIFO only 19 um. The derivative's FIFO lies at the east edge |
| long met1 and met2 runs | open on both designs: met1, met2 and met4 carry 41%, 34% and 4.5% of route-12's routed wire (1.311, 1.078 and 0.146 m of 3.210 m) and 41%, 34% and 4.9% of lanes2-4's (1.653, 1.376 and 0.200 m of 4.079 m). The router fills the lower layers first where they have room, its `-resistance_aware` option left the split unchanged (run grt-1), and every layer adjustment tried moved demand up and made slew and setup worse (run layers-1). No per-net plan was added, since neither the tree nor the slew work needed one |
| size | 49,728 cells at synthesis of the mended RTL (70,680 at two lanes) against the planned 38,000, 31% over, the function kept; the corrected planned size by unit is in runs/synth_2.rst, and the excess (the interpolator 13,728 and the reader 13,682 cells) is open for area recovery |
| surviving mutants | one lane: two of 30 (28 caught, control 20 of 20). One is in the descriptor status queue: its case is proved unreachable under the window's pacing by k-induction and checked on the real window for 18 cycles from reset (tb/README.rst, Surviving mutant), where two hand-made mutants that the bench misses are listed too. The other holds `test_mode` at 0 in the core's edge-timed reset: it changes nothing while `test_mode` is low, as the interface requires in operation, and with `test_mode` high it gives the same reset two edges later, which no port rule tells apart; six runs with `test_mode` held high passed with and without it. It is open, without a test. Two lanes: the derivative's draw leaves four of 30 alive (26 caught, 86.7%, control 20 of 20): those two, bit 35 of the reader's `history` read stuck at 1 in `reader.taps[5].held` (rtl/rob_reader.sv), and one input of the second lane's sum tree stuck at 1 (`farrow.second_lane.lane1.g_sum[5]`, rtl/rob_farrow_lane.sv). These two are open. Both need data that no run gives: an increment above 1.0 with the loop off, and for the second a rare carry. A `RATIO` of 0x100ED73 and salt 0xAA in `seq_wrap`'s second start caught both in a scratch build, but that start's case files, the bench and the list of runs are locked (tb/README.rst, Lane 1 data of the two-lane build) |
| repeated code | open in part: the leaf block of flow/cts.tcl and the slow-load filter of flow/macro_repeaters.tcl are one procedure each (`leaf_buffer`, `slow_loads`). `duplicates --change --base 6322b70` lists two pairs against flow/cts.tcl: the ECO's `scene_arrival` repeats the tree stage's `clock_arrival`, and the shared `read_registers` (scripts/tree_procs.tcl, read by the skew check and the ECO) the tree stage's own. The tree stage keeps its copies, since any change to flow/cts.tcl redoes both designs from the tree on. What `duplicates` lists otherwise in the flow is alike in shape alone: the antenna loops of the detailed route and ECO stages, and two fault targets in flow/flow.mk |

## Targets against results

### mudgee_rob

Figures from run route-12, on the mended RTL: its sign-off run at `4a0a622`
in `build/signoff/full` of the clean checkout (repeated at `af7dead` and
`02a819d` on the same database, with the same record), recorded in
runs/signoff.csv,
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
| two-lane build (`make bench-lanes2`), descriptor queue proofs (`make formal-descriptor`) | pass | pass in CI's dry run at `146d006` | pass in CI |
| release bars (`--release`) | pass | pass at `943af8d` and, on the same database, at `2987882` (30 passed, record 21 of 21) | pass at `4d0d64c` |

### mudgee_rob_lanes2

Figures from run lanes2-4, on the mended RTL: its sign-off run at
`02a819d` in `build/lanes2/signoff/full` of the clean checkout, recorded
in runs/signoff.csv under the derivative's name, and the project's own
checks that `make signoff-lanes2` ran on the same `final.odb` with its
extracted SPEF. Lanes2-2's figures (release 1.2, the RTL before the mend)
follow in the last column. Figures on a path through the SRAMs are
estimates, as for one lane.

| target | limit | lanes2-4 | lanes2-2 |
|---|---|---|---|
| output samples per core cycle (two-lane capacity run) | at least 1.99 | 2.0001 | 2.0001 |
| core cycles per admitted block, same interval | at most 32.16 | 31.998 | 31.998 |
| capacity faults: one cycle late per block, one block per 40 cycles | each fails the run | both fail (33.0 cycles per block; blocks declared missing) | the same |
| line and branch coverage | at least 90% | 99.60% and 98.87% | not recorded here |
| mutants caught | at least 85%, 70% of control | 26 of 30 (86.7%), 20 of 20; two lane-1 survivors without a test (open items) | passed |
| cells at synthesis | at most 76,000 | 70,680 | 70,703 |
| die | frozen outline, at most 6,506,600 um2 | 3,118.80 x 2,086.24 um, 6,506,565 um2 | the same |
| setup slack, func, at ss, tt, ff | 0 or more | +0.413, +4.278, +4.783 ns | +0.127, +4.172, +4.698 ns |
| hold slack, func, at ss, tt, ff | 0 or more | +0.249, +0.089, +0.034 ns | +0.211, +0.086, +0.035 ns |
| setup and hold slack, shift, worst | 0 or more | +20.555, +0.034 ns | +20.442, +0.035 ns |
| clk_core insertion delay, ss and ff | at most 3.5 ns | 3.451, 1.342 ns (3.552 ns at ss in lanes2-3) | 3.434, 1.354 ns |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | 0.493, 0.227 ns | 0.508, 0.223 ns |
| other clocks' insertion delay and skew at ss | 3.5 and 0.6 ns | at most 1.815 and 0.089 ns | at most 1.816 and 0.085 ns |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | +0.309, +0.137 ns | +0.275, +0.122 ns |
| `sram_write` offset, ss and ff | 0 within 0.25 | -0.077, -0.013 ns | -0.075, -0.012 ns |
| capture rule, nine macros, ss and ff | margin 0 or more | +0.124 ns, +0.047 ns (bank 6 at both); the descriptor +0.260, +0.052 ns | +0.124 ns (bank 2), +0.017 ns (descriptor) |
| clock pin slew at tt | at most 150 ps | 142.37 ps | 142.97 ps |
| port skew | at most 0.5 ns (1.5 in shift) | 0.208 ns (0.272 ns in shift) | 0.144 ns (0.270 ns in shift) |
| hold buffers | at most 8% of cell area | 0.09% (80 cells) | 0.10% (90 cells) |
| slew at ss | at most 0.5 ns | 0 pins over, worst 0.438 ns | 0 pins over, worst 0.439 ns |
| routing markers, antennas, global route overflow | 0 | 0, 0, 0 | 0, 0, 0 |
| DRC (the kit's deck) and LVS | clean | pass (SRAMs as the kit's black boxes) | pass |
| static IR drop, the worse rail | at most 3% | 0.39% (7.11 mV) | 0.39% (7.05 mV) |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 158.7 mW | 159.0 mW |
| cell area and wire | reported | 830,449 um2, 4.079 m | 829,403 um2, 4.084 m |
| scan shift through all eight chains, final netlist | every bit | 29,336 bits, none wrong | 29,312 bits, none wrong |
| no control output unknown after each reset (Icarus, two lanes) | none | 50 checks pass | 50 checks pass |
| floorplan and scan rules | every rule | pass | pass |
| release bars (`--release`) | pass | pass at `943af8d` (31 passed, record 21 of 21) | pass at `4d0d64c` |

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
the machine, and one of `13fe3f3` passed in 926 s. A dry run in a clean
clone of `506a97f` passed in 877 s while the derivative's release run
shared the machine, and one of `146d006`, the last commit that changes a
stage input or the bench notes, passed in 628 s beside the one-lane ECO
stage; the later commits change only records and documents.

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
