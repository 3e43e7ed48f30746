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

![Routed design of run route-8: eight banks in two rows along the north edge with the read channel between them, the descriptor macro and the logic in the south region](runs/routed.png)

The interface specification (doc/interface.rst) gives everything seen at the
ports and registers, the specification (doc/specification.rst) the plan,
floorplan, clocking and derived budgets, doc/flow.rst the flow,
doc/integration.rst the integration notes and doc/skew_schedule.rst the
written skew schedule.

## Status

**Nothing is signed off yet.** The latest build is run route-8
(runs/route_8.rst), made from an empty build folder on a new machine at 8
threads: `make cts` in a clean checkout of commit `93beaac`, global and
detailed route at `a3e5ed2`, and the finish stage, the views, the whole
sign-off and the project's own checks at `f8059c5`, with the finish stage
reading the detailed route's database. It ended **SIGNOFF FAIL**: 26
checks passed, antenna failed on two nets that detailed route's three
antenna rounds left, and electrical stayed open under its pending row with
one pin over the slew limit at ss (15 in route-7). Every project check
passed. The antenna failure now stands in signoff/pending as well; the
sign-off was not run again with that row. Every figure below is from route-8 unless the table says
otherwise. The last run that `signoff run --record` wrote to
runs/signoff.csv is route-7 (SIGNOFF OPEN); a failed run is not recorded.

**Release 1.0 is commit `7d04c08` (tag `v1.0`), run route-5
(runs/route_5.rst).** It is not signed off: `make signoff` in a clean
checkout of that commit ended SIGNOFF FAIL on the clock pin slew at tt
(150.58 ps on two pins) and with slew at ss open (91 pins). Since then the
clock tree stage drives the clk_stor, clk_dac and clk_reg roots through
repeater chains from their pins and gives spread clusters of a cloned clock
gate a leaf buffer, global route puts repeaters on the slow wires that
cross a bank row, and the finish stage keeps net names apart from instance
names.

The RTL is frozen at commit `ff2c941` with `LANES` = 1. The outline was
derived again with it at 48% utilization and 1.5:1: a core of 3,032.78 x
2,020.96 um (6,593 sites by 743 rows, the width set by the bank rows) in a
die of 3,053.02 x 2,042.72 um, or 6,236,465 um2. The specification, Frozen
outline, gives the arithmetic. Later RTL changes need a reason from a
report, a review finding or a failing test.

| item | state |
|---|---|
| clock pin slew at tt | closed in route-6 (144.37 ps, at most 150) and held in route-7 (143.88 ps) and route-8 (144.26 ps). In route-5 the two registers of a cloned Farrow clock gate, about 240 um apart, reached 150.58 ps without a leaf buffer; clusters of up to three registers now go without one only within 120 um |
| slew at ss | open (signoff/pending, `mudgee_rob:electrical`): 1 pin over 0.5 ns in route-8, `place29344/A` at 0.506 ns, the one load of a `clkbuf_8` that runs round the descriptor macro (15 pins in route-7, 97 in route-6). Global route puts a repeater in a bank-row gap or the corridor on each crossing wire whose routed estimate reaches 0.28 ns, now also from drivers that stand in a gap (371 in route-8), and repairs the slew after the antenna diodes with a 20% margin |
| antennas | open (signoff/pending, `mudgee_rob:antenna`), **failed** in route-8: `net39393` (a bank 2 write address, met1 side-area ratio 592.84 against 400) and the Farrow clock leaf `farrow_stage_clock4_4_leaf`, left after detailed route's three antenna rounds; `net39393` already held three diodes, to which repair adds none (GRT-0243), and the router kept its wire |
| ECO stage | not in the chain to GDS. It now extracts the routed database on every run, puts a repeater beside a macro for each load over the slew limit across it (one, west of the descriptor, for route-8's slow pin), repairs only what breaks a limit (a 25% margin in run eco-5 sized up loads on 1,685 nets and its reroute ended with 12 slow pins where there had been one), and routes anew a net that breaks an antenna rule though it holds a diode. In run eco-7 on route-8's routed database, `net39393` came back from that new route with the same met1 piece, so the stage stopped before its figures after the change (runs/route_8.rst) |
| data-flow placement in the south region | open: unit fences (run place-7) put the reader and fill together but cost 6.6 ns before repair on the one-lane netlist (place-8), so the flow places without them |
| size | 49,746 cells at synthesis against the planned 38,000, 31% over, the function kept; the corrected planned size by unit is in runs/synth_2.rst, and the excess (the interpolator 13,728 and the reader 13,682 cells) is open for area recovery after release |
| surviving mutant | one, in the descriptor status queue; its case is proved unreachable under the window's pacing by k-induction and checked on the real window for 18 cycles from reset (tb/README.rst, Surviving mutant), where two hand-made mutants that the bench misses are listed too |

## Targets against results

Bench figures come from signoff's function checks in run route-8, and
match those of the whole CI command, which passed in a clean clone of
commit `7114cb1` (later commits change only records and documents). Layout figures come from run route-8: the whole sign-off
run in `build/signoff/full` (not recorded, since it failed), and the
project's own checks on the same `final.odb` with its extracted SPEF. Every
figure on a path through the SRAMs rests on their typical-only timing view
and is an estimate.

| target | limit | result | run |
|---|---|---|---|
| output samples per core cycle (capacity run) | at least 0.99 (the bench asserts `LANES` - 0.01) | 1.000 | route-8 |
| core cycles per admitted block (capacity run) | at most 32.2 | 32.048 | route-8 |
| DAC port on the workload run | 61.44 MSps | 61.441 MSps out, 59.834 MSps admitted | route-8 |
| two-lane build (`make bench-lanes2`) | every run passes | 12 of 12 | CI |
| line and branch coverage | at least 90% | 99.57% and 99.29% | CI |
| mutants caught | at least 85%, 70% of control | 29 of 30, 20 of 20 | CI, route-8 |
| descriptor queue proofs (`make formal-descriptor`) | every task as expected | pass | CI |
| cells at synthesis, buffers and ties aside | at most 76,000 | 47,633 (49,746 in all) | route-8 |
| utilization before the tree and repair | 48% within one point | 47.8% | route-8 |
| setup slack, func, at ss, tt, ff | 0 or more | +0.568, +4.150, +4.689 ns | route-8 |
| hold slack, func, at ss, tt, ff | 0 or more | +0.267, +0.092, +0.034 ns | route-8 |
| setup and hold slack, shift, worst | 0 or more | +20.353, +0.034 ns | route-8 |
| clk_core insertion delay, ss and ff | at most 3.5 ns | 3.339, 1.325 ns | route-8, scripts/check_skew.tcl |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | 0.533, 0.225 ns | route-8 |
| other clocks' insertion delay and skew at ss | 3.5 and 0.6 ns | at most 1.876 and 0.121 ns | route-8 |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | +0.226, +0.117 ns | route-8 |
| `sram_write` offset, ss and ff | 0 within 0.25 | -0.016, +0.000 ns | route-8 |
| capture rule, nine macros, ss and ff | margin 0 or more | +0.165, +0.051 ns worst | route-8 |
| clock pin slew at tt | at most 150 ps | 144.26 ps | route-8 |
| port skew | at most 0.5 ns | 0.308 ns | route-8 |
| hold buffers | at most 8% of cell area | 0.13% (90 cells) | route-8, scripts/check_hold_area.tcl |
| slew at ss | at most 0.5 ns | **1 pin over**, 0.506 ns | route-8 |
| capacitance and fanout | within the limits | pass | route-8 |
| routing markers, antennas, global route overflow | 0 | 0, **2 nets**, 0 | route-8 |
| DRC (the kit's deck) and LVS | clean | pass (SRAMs as the kit's black boxes, density not checked) | route-8 |
| equivalence, gate-level runs, crossings | pass | pass | route-8 |
| static IR drop, VDD and VSS, fed at both ends of every met5 strap | at most 3% | 0.33% (5.95 mV, the worse rail) | route-8 |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 134.5 mW | route-8 |
| scan shift through all eight chains, final netlist | every bit | 29,312 bits, none wrong | route-8, scripts/scan_shift.sh |
| no control output unknown after each reset (Icarus) | none | 50 checks pass | route-8, scripts/reset_xcheck.sh |
| floorplan and scan rules | every rule | pass | route-8, scripts/check_floorplan.tcl |

## Using the repository

The project needs the installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, OpenROAD-flow-scripts, Verilator, Icarus Verilog,
SymbiYosys with yices, KLayout and the sky130A kit with its SRAM macros.
Link `build/` to a folder of your own before the first run if you like, and
leave it out of the repository.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants, the two-lane bench, the descriptor queue proofs, the reset X check, the flow through global placement and the scan stitch with its own checks (the feed table among them), the scan shift simulation, and signoff's early run on the placed database |
| `make signoff` | rebuilds everything to GDS and the hand-off views, runs the whole sign-off with `--record`, then the skew and hold-buffer checks on the final database, the scan shift on the final netlist, the reset X check and the floorplan check |
| `make bench`, `make bench-lanes2` | the testbench runs, built with Verilator, at one lane and at two |
| `make formal-descriptor`, `make formal-descriptor-driven` | the descriptor queue proofs; the second, on the real window, takes 10 to 40 minutes and runs outside CI |
| `make reset-xcheck` | the four-state reset check in Icarus Verilog |
| `make model` | the Murphi models of the window protocol (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make finish`, `make views` | the flow stages, each redone only when its inputs' content changes |
| `make skew-check`, `make skew-check-final` | the skew schedule, insertion, skew, capture rule and hold-buffer checks after the tree or on the final database |
| `make power-sources-check` | compares signoff/power_sources.toml with the power grid (regenerate it with scripts/power_sources.tcl) |

Every stage runs at 8 threads unless you set `THREADS`, and a run's figures
hold for its thread count. The test command is `make ci`.
