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

![Placed design: eight banks in two rows along the north edge, the read channel between them, the descriptor macro and the logic in the south region](runs/placed.png)

The interface specification (doc/interface.rst) gives everything seen at the
ports and registers. The specification (doc/specification.rst) gives the
plan, its floorplan, clocking and derived budgets.

## Status

The RTL, its testbench, the constraints of both modes and the flow through
detailed placement are in place. The block has not been clock-tree built,
routed or signed off. The outline is not frozen yet.

| open item | state |
|---|---|
| clock trees, skew schedule, routing, GDS and the whole sign-off run | not started |
| scan chains | flops are scan flops, chains are not stitched yet |
| cell count | 105,148 cells at the first synthesis against a plan of about 38,000; the Farrow lanes take 66,465. A rewrite of the lane with hand-built partial-product trees took them to 28,173 cells, bit-exact, but Icarus Verilog cannot compile its table parameters, so it is not in the design yet |
| interpolator lanes | two, fixed in the RTL rather than set by a `LANES` parameter. One lane would come nearer the planned cell count, but the capacity goal of 1.99 samples per core cycle needs two |
| west corridor | 245.7 um on the present outline, against about 100 um planned, because the outline grows with the netlist; the floorplan check holds only its floor of 100 um until RTL freeze |
| setup after placement | run place-4: -0.152 ns at ss in 16 Farrow endpoints, fed by the reader's unregistered history multiplexer |
| skew script with the capture check of the second review | not built |
| one surviving mutant | `rob_descriptor.sv:92`, the fourth entry of the status queue, which no sequence reachable at the ports is known to fill while the queue also drains |

The whole CI command (`make ci THREADS=8`) passed on commit `09d05a5` in a
clean clone, in 36 minutes. Each bank's capture registers are now placed
beside its read edge (run place-4, runs/place_4.rst), which the floorplan
check holds.

## Targets against results

Bench figures come from `signoff run --only lock,design,bench,coverage,mutants`
on commit `33b1541`, repeated by CI on `09d05a5`. Layout figures come from
run place-4 (runs/place_4.rst), the flow of commit `09d05a5` on the same
RTL, with the outline of 3,178 x 2,119 um that follows the present netlist. Every figure
that rests on the SRAMs' typical-only timing view is an estimate.

| target | limit | result | run |
|---|---|---|---|
| output samples per core cycle (capacity run) | at least 1.99 | 2.0005 | bench, signoff `--only bench` |
| core cycles per admitted block (capacity run) | at most 32.2 | 31.997 | bench, signoff `--only bench` |
| bench runs | every run passes | 12 of 12 | signoff `--only bench` |
| line and branch coverage | at least 90% | passes | signoff `--only coverage` |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | signoff `--only mutants` |
| setup slack at ss_100C_1v60 after placement | within 0.63 ns of 0 at this stage | -0.152 ns (estimate) | place-4 |
| hold slack at ff_n40C_1v95 after placement, ideal clocks | 0 or more | +0.073 ns (estimate) | place-4 |
| global route overflow estimate | 0 | 3 gcells, two at the descriptor's read edge | place-4 |
| standard-cell area after placement | about 0.5 mm2 planned | 0.952 mm2 | place-4 |
| utilization, macros and cells with scan flops and taps | 48% | 48.0% (52.2% on the earlier outline) | ci-2, runs/outline_1.rst |
| setup and hold after routing, both modes, ss and ff | 0 or more | not run | |
| clk_core insertion delay and unscheduled skew | 3.5 ns and 0.7 ns | not run | |
| other clocks' insertion delay and skew | 3.5 ns and 0.6 ns | not run | |
| scheduled offsets achieved | within 0.25 ns at ss and ff | not run | |
| hold buffers | at most 8% of cell area | not run | |
| static IR drop | at most 3% per rail | not run | |

## Using the repository

The project needs the installed tools: `signoff` (the sign-off command),
Yosys, OpenROAD, OpenROAD-flow-scripts, Verilator, Icarus Verilog, KLayout
and the sky130A kit with its SRAM macros.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the flow through global placement, the early sign-off on the placed database, and the floorplan check |
| `make model` | the Murphi models of the window protocol (outside CI) |
| `make bench` | the testbench runs, built with Verilator, for quick work |
| `make reset-xcheck` | the four-state reset check in Icarus Verilog |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone only when its inputs' content changes |

The test command is `make ci`.
