# Mudgee-ROB

Mudgee-ROB is the playback reorder buffer and reclocking engine of a wideband
IQ record-and-playback instrument. Recorded blocks return from the striped
drive array out of order on a 64-bit AXI4-Stream. The block puts them back in
sequence in a window of 64 blocks held in eight 512x32 SRAM banks, replaces a
block that misses its playback deadline with faded zeros, and resamples the
result to the DAC rate with a two-lane cubic Farrow interpolator whose phase
increment a PI loop steers from the output FIFO's fill. It is one flat
sky130hd block, `mudgee_rob`, with four asynchronous clocks (core 78.75 MHz,
storage 75 MHz, DAC 61.44 MHz, register port 25 MHz), nine SRAM macros and
about 38,000 cells.

![Routed design: eight banks in two rows along the north edge with the read channel between them, the descriptor macro and the logic in the south region, met4 wires in grey](runs/routed.png)

The interface specification (doc/interface.rst) gives everything seen at the
ports and registers. The specification (doc/specification.rst) gives the
plan, its floorplan, clocking and derived budgets, and doc/flow.rst the
flow.

## Status

The RTL is frozen at commit `5d1ffd4`, with the outline fixed at a core of
3,088.44 x 2,059.04 um (die 3,108.68 x 2,080.80 um), 48% utilization at
1.5:1. Later RTL changes need a reason from a report, a review finding or a
failing test.

The full-size design has been routed to GDS and through a whole
`signoff run` in both modes at ss, tt and ff (run route-1, flow of commit
`fafa739` with the finish stage reading the detailed route). **It is not
signed off.** The misses below stand in signoff/pending with their figures,
and the recorded run (`signoff run --record`, runs/signoff.csv) ended
SIGNOFF OPEN: 26 checks passed, and slack, clocks and electrical are open.

| open item | state |
|---|---|
| setup at ss | -2.317 ns in func, 448 endpoints, from `reader/entry3` through the fade gain into `reader/history`. The fade multiply needs a register of its own, which is an RTL change after freeze with this report as its reason |
| hold | -0.233 ns at ff, -0.574 ns at ss, on bank write data into `din0`, because the banks' `clk0` arrives after their write registers' clock (by 0.455 ns at ss and 0.155 ns at ff) |
| clk_core tree at ss | insertion 4.717 ns (3.5), unscheduled skew 1.792 ns (0.7), `sram_read` +1.225 ns and `sram_write` +0.455 ns against +0.2 and 0. The clock gates' deep trees under the Farrow pipeline set it (runs/cts_1.rst). ff meets every clock target |
| slew | 1,216 pins over 0.5 ns at ss, and 96 clock pins over 150 ps at tt behind the bank write clock gates |
| ECO stage | `repair_timing` stops with RSZ-0074 on the routed design, so the finish stage reads the detailed route and the hold repair that the ECO should make is not done (runs/route_1.rst) |
| cell count | 66,982 at synthesis against about 38,000 in the requirements. signoff's size check passes against the locked 76,000, which misstates the requirements (`lock_cells` in signoff/pending) |
| congestion map | not drawn; the global router's per-layer report (no overflow, met1 at 33%) is in runs/route_1_congestion.txt |
| one surviving mutant | `rob_descriptor.sv:92`, the fourth entry of the status queue, which no sequence reachable at the ports is known to fill while the queue also drains |

## Targets against results

Bench figures come from signoff's function checks, in the whole CI command,
which passed in a clean clone on commit `935e0ea`. Layout figures come from run route-1 (runs/route_1.rst) on the
frozen RTL: the whole sign-off run in `build/signoff/full` and the project's
own checks on the same `final.odb` with its extracted SPEF. Every figure on
paths through the SRAMs rests on their typical-only timing view and is an
estimate.

| target | limit | result | run |
|---|---|---|---|
| output samples per core cycle (capacity run) | at least 1.99 | 2.0005 | bench |
| core cycles per admitted block (capacity run) | at most 32.2 | 31.997 | bench |
| bench runs, RTL and both netlists | every run passes | pass (bench, gatesim) | route-1 |
| line and branch coverage | at least 90% | 99.6% and 99.3% | coverage |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | mutants |
| equivalence and RTL match of the final netlist | proved | pass | route-1 |
| clock-domain crossings | every crossing listed and of its scheme | pass | route-1 (crossings rerun with the entries) |
| utilization, macros and cells with scan flops and taps, before the tree and repair | 48% | 48.0% (51.7% in the routed design, diodes and repair included) | place-5, route-1 |
| setup slack at ss_100C_1v60, func | 0 or more | **-2.317 ns** (estimate); +3.961 ns at tt, +4.543 ns at ff | route-1 |
| hold slack at ff_n40C_1v95 | 0 or more | **-0.233 ns** (estimate) | route-1 |
| hold slack at ss_100C_1v60 | 0 or more | **-0.574 ns** (estimate) | route-1 |
| shift mode setup and hold | 0 or more | setup met; hold as func (bank `din0`) | route-1 |
| clk_core insertion delay, ss and ff | at most 3.5 ns | **4.717 ns**, 1.740 ns | route-1, scripts/check_skew.tcl |
| clk_core unscheduled skew, ss and ff | at most 0.7 ns | **1.792 ns**, 0.565 ns | route-1 |
| other clocks' insertion and skew at ss | 3.5 ns and 0.6 ns | at most 1.866 ns and 0.078 ns | route-1 |
| `sram_read` offset, ss and ff | +0.2 ns within 0.25 | **+1.225 ns**, +0.441 ns | route-1 |
| `sram_write` offset, ss and ff | 0 within 0.25 | **+0.455 ns**, +0.155 ns | route-1 |
| capture registers clocked before their bank's `clk1` | every bank, ss and ff | pass, worst +0.320 ns at ss | route-1 |
| hold buffers | at most 8% of cell area | 0.24% | route-1, scripts/check_hold_area.tcl |
| global route overflow | 0 | 0 | route-1 |
| routing markers, antennas | 0 | 0 and 0 | route-1 |
| static IR drop, VDD and VSS, fed at both ends of every met5 strap | at most 3% | 0.45% and 0.44% | route-1 |
| power on the workload run, tt, with 4 mW for each SRAM | reported | 162.2 mW | route-1 |
| LVS | clean | pass | route-1 |
| DRC, the kit's deck | clean | pass (SRAMs as the kit's black boxes, density not checked) | route-1 |
| scan shift through all eight chains, final netlist | every bit | pass, 29,264 bits | route-1, scripts/scan_shift.sh |
| no control output unknown after reset (Icarus) | none | pass | scripts/reset_xcheck.sh |

## Using the repository

The project needs the installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout
and the sky130A kit with its SRAM macros.

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants, the reset X check, the flow through global placement and the scan stitch with its own checks, the scan shift simulation, and signoff's early run on the placed database |
| `make signoff` | rebuilds everything to GDS and the hand-off views, runs the whole sign-off, then the skew and hold-buffer checks, the scan shift on the final netlist, the reset X check and the floorplan check |
| `make model` | the Murphi models of the window protocol (outside CI) |
| `make bench` | the testbench runs, built with Verilator, for quick work |
| `make reset-xcheck` | the four-state reset check in Icarus Verilog |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make views` | the flow stages, each redone only when its inputs' content changes |

The test command is `make ci`.
