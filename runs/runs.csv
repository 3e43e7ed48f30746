run,date,commit,stage reached,setup WNS ss (ns),setup TNS ss (ns),hold WNS ff (ns),overflow,DRC count,cell area (um2),note
synth-1,2026-12-22,uncommitted RTL of fd43f0b,synthesis,,,,,,645429,105577 cells; farrow 66820
place-1,2026-12-22,uncommitted flow before bcf1a08,detailed placement (failed),,,,,,,DPL-0033 on taps under the corridor blockage; open supplies on repair buffers
place-2,2026-12-22,uncommitted flow before bcf1a08,detailed placement,-0.055,-0.202,0.059,not made,,938184,GRT-0029 on probe cells; scan_en unbuffered
place-3,2026-12-22,flow of bcf1a08,global route estimate,-0.055,-0.155,0.058,3,,942595,capture registers of end banks far from their read edge
ci-1,2026-12-22,bcf1a08,global placement (CI),,,,,,,floorplan check failed: utilization 52.2% against 48%
ci-2,2026-12-22,55c0484,global placement (CI),,,,,,,utilization 48.0%; floorplan check failed on a 245.7 um corridor; passes with the corridor rule of the next commit
place-4,2026-12-22,uncommitted flow of 0589abd with capture registers fixed,global route estimate,-0.152,-1.118,0.073,3,,952265,capture registers beside their banks; bank read 5.03 ns; 16 farrow endpoints
ci-3,2026-12-22,09d05a5,global placement (CI),,,,,,,whole make ci passed in a clean clone in 36 minutes; capture rule and its fault case pass
place-5,2026-12-22,5d1ffd4,detailed placement,0.024,0.000,0.079,10,,750577,frozen RTL; outline 3088.44 x 2059.04 um taken at freeze
place-6,2026-12-22,19acd36,detailed placement,-0.089,-0.089,0.079,10,,752230,chains stitched; one Farrow endpoint in lane stage 2
cts-1,2026-12-22,uncommitted flow before 10954ea on the place-4 netlist,clock tree,-0.421,-33.2,-0.027,,,993171,clk_core insertion 5.375 ns and skew 2.484 ns at ss
cts-2,2026-12-22,10954ea,clock tree,-0.086,-0.587,-0.030,,,788449,clk_core insertion 4.982 ns and skew 2.163 ns at ss; global route of this tree read -2.904 ns
cts-3,2026-12-22,fafa739,clock tree,-0.167,-0.522,-0.018,,,,clk_core insertion 4.219 ns and skew 1.248 ns at ss; ff meets every clock target
route-1,2026-12-22,fafa739 with the finish stage of 935e0ea,GDS and whole sign-off,-2.317,-565.1,-0.233,0,0,760129,clk_core at ss 4.717 ns insertion and 1.792 ns skew; hold -0.574 ns at ss on bank din0; ECO stopped with RSZ-0074; DRC and LVS pass; IR 0.45%
synth-2,2026-12-23,ff2c941,synthesis,,,,,,364926,49746 cells with one lane; corrected planned size by unit; 4542/1200/71/122 flops
crossings-1,2026-12-23,ff2c941,bound check on route-1 final.odb,,,,,,,qualified crossings bounded from qualifier launch to earliest capture: command 23.7 ns (was 40); read data 77.5; FIFO entries 23.7 and 30.7
place-7,2026-12-23,flow of 7679568 with unit fences (not kept),detailed placement,-0.064,-0.172,0.063,3340,,817896,two-lane netlist; reader path +0.231 ns on global routes (was -1.513); global-route WNS -1.278 TNS -47.3; HPWL 4.07 m (+32%); bank[1] gap 10.7% filled
place-8,2026-12-23,ff2c941 with unit fences (not kept),placement repair (stopped),-6.647,-879.2,,,,,one-lane netlist with the fences: setup before repair -6.647 ns in the interpolator; stopped
wire-model-1,2026-12-23,flow of 7679568,timing of route-1 6_2_route.odb,-1.882,-339.8,-0.304,,,,placement estimate with routed wire cost; extracted -2.287/-552.6/-0.214; platform model -1.197/-129.2/-0.014
grt-2,2026-12-23,flow of 7679568,global route of route-1 5_cts.odb,-2.051,-562.3,-0.084,0,,,repair after global route; hold ss +0.013; 554 slew pins at ss (493 diode pins; the rest clock nets); 5019 diodes
eco-1,2026-12-23,flow of 7679568,ECO detailed route (stopped at check_placement),,,,,0,,repair estimate -0.363 ns; RSZ-0074 avoided; DRT-1010 on kept wires so every signal net rerouted; 4 antenna nets; DPL-0033 at banks/bank[4].macro/macro_35
place-9,2026-12-23,ff2c941 with the routed wire model,detailed placement,-0.040,-0.044,0.054,1,,611562,one-lane netlist without fences; global-route estimate -1.214 ns TNS -22.2 in the interpolator; utilization 47.8%
cts-17,2026-12-23,one-lane 4_place.odb of place-9,clock tree,-0.101,-0.378,0.049,,,620291,clk_core insertion 3.597 ns at ss (read clocks; latest register 3.389) and skew 0.453 ns; ff meets every target; capture rule passes on nine macros; tt clock pin slew 147 ps; hold buffers 0.15%; 149 s at 4 threads
grt-3,2026-12-23,6c1cdce with the cts-8 tree,detailed route (lost),-0.069,-0.236,0.038,0,0,,one-lane design; figures at global route; 29 slew pins at ss; detailed route 0 markers in 27 min; databases lost with the machine before sign-off
grt-4,2026-12-23,b808a76 (cts-17 tree),global route (lost),-0.132,-0.266,-0.003,0,,,182 slew pins at ss; 2252 diodes; 8 antenna nets after global route; databases lost with the machine in detailed route
cts-20,2026-12-23,b808a76 on the 4_place.odb of place-9 (8 threads),clock tree,,,,,,,committed cts-17 script again: insertion 3.590 ns at ss (bank[4] clk1) and skew 0.466 ns; capture margin +0.055/+0.019
cts-21,2026-12-23,capture taps and the delay cell rule (not kept),clock tree,,,,,,,insertion 3.518 ns at ss at the descriptor read clock; skew 0.396 ns; capture margin +0.082/+0.030
cts-22,2026-12-23,cts-21 with a capture lead of 0.3 ns,clock tree,,,,,,,insertion 3.392 ns at ss; skew 0.489 ns; sram_read +0.245 ns; every clk_core target met on placement estimates
cts-23,2026-12-23,read clocks after unit delays (not kept),clock tree,,,,,,,capture rule fails on four banks and the descriptor (-0.689 ns at ss); dropped
cts-24,2026-12-23,cts-23 with a lead of 0.3 ns (stopped),clock tree,,,,,,,stopped during the stage
cts-25,2026-12-23,kept script of runs/cts_3.rst,clock tree,-0.067,-0.215,0.047,,,,insertion 3.392/1.331 ns and skew 0.485/0.193 ns at ss/ff; sram_read +0.245/+0.116; capture margin +0.163/+0.052; tt clock slew 147 ps; hold buffers 0.13%; global-route check reads 3.506 ns at ss
cts-26,2026-12-23,cts-25 with a lead of 0.35 ns (not kept),clock tree,,,,,,,nothing in the tree moved
route-3,2026-12-23,f188351 (make signoff in a clean checkout),GDS and whole sign-off,0.523,0,0.032,0,0,606000,signoff ran with structure/ir/slack/clocks/record failing on configuration and electrical open (175 slew pins at ss; clkbuf_0_clk_dac/A 0.633 ns); clk_core insertion 3.531 ns at ss; power 133.9 mW; DRC LVS antennas pass
eco-2,2026-12-23,beb73f7 on route-3 6_2_route.odb,ECO detailed route (stopped in the second antenna round),0.523,,-0.029,,0,,figures before (extracted); 296 slew repairs with 99 buffers; 6 hold buffers; 2453 nets rerouted to 0 markers in 21 min; first antenna round on 56 nets left 4
route-4,2026-12-23,8de23b9 (cts-25) from the 4_place.odb of route-3 at 4 threads,global route (detailed route stopped),-0.121,,0.053,0,,,cts-25 tree routed globally: 3 slew pins (the clk_dac port net) against 184 with cts-17; 2 antenna nets; stopped in detailed route to free the machine for the release build
eco-3,2026-12-23,beb73f7 on route-3 6_2_route.odb,ECO to its end (result refused by its own comparison),0.522,0,0.050,,0,,70 minutes; hold ff -0.029 to +0.050 ns; slew pins 175 to 210 (125 diode pins and 59 clock pins after two antenna rounds); saved as 7_eco_failed.odb
grt-5,2026-12-23,root buffers at the clk_stor clk_dac and clk_reg pins (not kept),global route,-0.121,,0.055,0,,,the tree builder moved each new root buffer to its own root point; clk_dac port net still 0.85 ns (estimate); 62 slew pins with most of them antenna diodes on two data nets
route-5,2026-12-23,7d04c08 (release 1.0; make signoff in a clean checkout),GDS and whole sign-off,0.502,0,0.033,0,0,605419,SIGNOFF FAIL: clocks (tt clock pin slew 150.58 ps on 2 pins) and electrical open (91 slew pins at ss); insertion 3.343 ns and skew 0.538 ns at ss; IR 0.33%; power 134.0 mW; DRC LVS antennas pass
cts-27,2026-12-23,e9c8402 on the 4_place.odb of route-5 (8 threads),clock tree,-0.067,-0.241,0.048,,,637053,repeater chains from the clk_stor clk_dac and clk_reg pins to their root buffers (409 944 and 253 um away); 29 gate clusters of up to 3 registers within 120 um driven by the gate alone and the rest by a leaf buffer; estimates at ss: clk_core insertion 3.392 ns and skew 0.485 ns; clk_dac insertion 1.456 ns; tt clock slew 147 ps; capture margin +0.163 ns
grt-6,2026-12-23,e9c8402 (cts-27),global route,-0.391,-2.668,0.050,0,,,slew margin 30% after the diodes with no timing repair behind it: 3202 cells resized and 447 buffers added but 31 slew pins left (up to 1.10 ns on nets rerouted after it) and setup 0.27 ns worse than route-5; 37 antenna nets; 2025 diodes; not kept
grt-7,2026-12-23,572d51f (cts-27),global route (stopped),,,,0,,,repair_design with -max_wire_length 300 ran 20 minutes on its first pass without an end (the tool's own length for the buffers is 1798 um); stopped; not kept
grt-8,2026-12-23,13319d1 (cts-27 in a clean-checkout build of e9c8402),global route (stopped),,,,0,,,slew margin 35% in both repairs after global route with setup and hold repair behind the diode repair; the first repair pass (single-threaded) ran 40 minutes without an end where the 20% pass takes 13; stopped; not kept
route-6,2026-12-23,6e2b25f (clock trees from a clean checkout of e9c8402; global route on from fb393ab; no stage input differs),GDS and whole sign-off,0.571,0,0.033,0,0,605837,SIGNOFF OPEN: electrical open (97 slew pins at ss on long diode-loaded data nets; clk_dac port net repaired by its repeater chain); clocks pass (tt clock pin slew 144.37 ps); insertion 3.345 ns and skew 0.524 ns at ss; IR 0.33%; power 134.2 mW; DRC LVS antennas pass
grt-9,2026-12-23,ba5ee86 (route-6 clock trees in a clean checkout),global route (stopped),,,,,,,a buf_8 repeater in the gap or corridor at mid height on each of 294 signal wires that cross a bank row ahead of global route; the router was still in overflow after 49 extra iterations (route-6 needed 14) and then dropped the wide-wire rule of clock net clk_core_south_1_0_1_1_1; stopped; not kept
grt-10,2026-12-23,probes on the route-6 clock tree database (not flow stages),global route (stopped),,,,,,,the grt-9 step with a pin on a bank's far face counted as a crossing and the repeaters spread over the middle two thirds of the row gave 664 repeaters and was still in overflow after 44 extra iterations at 8 threads (stopped); routed at 4 threads without extra iterations the overflow was 28640 without repeaters; 37642 with the 294 of grt-9; 38008 with the same 294 spread
grt-11,2026-12-23,0e996ac (route-6 clock trees in a clean checkout),global route (failed),,,,0,,,row repeaters after the first repair on the global routes on the crossing wires with estimates of 0.28 ns or more: 248 repeaters made by raw database edits; the setup repair that follows stopped with EST-0104 (inconsistent parasitics state); the step now uses the resizer's insert_buffer
eco-4,2026-12-23,a9c5bd0 on the route-7 6_2_route.odb at 6 threads,ECO to its end (not in the chain),0.568,0,0.050,,0,,42 minutes; its own count of slew pins at ss 15 to 3 with 43 buffers and 116 resized cells; 2269 nets rerouted to 0 markers; antenna rounds on 40 then 1 nets; the SPEF read missed the nets that share a name with their row repeater (STA-1652) so the counts leave those nets out
route-7,2026-12-23,5402e0c (clock trees of route-6; global and detailed route from a9c5bd0; finish on the same routed database after the rename),GDS and whole sign-off,0.570,0,0.033,0,0,608182,SIGNOFF OPEN: electrical open (15 slew pins at ss on five nets the row repeaters leave; worst 0.547 ns); 251 row repeaters; 1712 diodes at global route; the first sign-off of the build failed on repeater nets named like their instances (netlist and SPEF); clocks pass (tt clock pin slew 143.88 ps); insertion 3.341 ns and skew 0.509 ns at ss; IR 0.33%; power 134.4 mW; DRC LVS antennas pass
cts-28,2026-12-24,93beaac (make cts in a clean checkout on a new machine with an empty build folder; 8 threads),clock tree,-0.067,-0.241,0.050,,,637055,inputs equal to cts-27 up to the clock trees; hold at ff +0.050 ns against +0.048 ns and 2 um2 more cell area on the estimates
route-8,2026-12-24,f8059c5 (clock trees of cts-28; global and detailed route at a3e5ed2; finish at fca4fcb on 6_2_route.odb),GDS and whole sign-off,0.568,0,0.034,0,0,610707,SIGNOFF FAIL: antenna (2 nets: net39393 met1 592.84 against 400 after three diodes; farrow_stage_clock4_4_leaf); electrical open (1 slew pin at ss: place29344/A 0.506 ns on a clkbuf_8 net round the descriptor macro); 371 row repeaters with drivers in gaps counted; slew repair after the diodes at 20%; global route setup -0.393 ns on the estimates; 1709 diodes; clocks pass (tt clock pin slew 144.26 ps); port skew 0.308 ns; insertion 3.339 ns and skew 0.533 ns at ss; IR 0.33%; power 134.5 mW; DRC LVS pass; own checks pass
eco-5,2026-12-24,a3e5ed2 on the route-8 6_2_route.odb at 8 threads,ECO to its end (result refused by its own comparison),0.560,0,0.050,,0,,slew margin 25%: 1685 nets changed by repair (loads sized up) and 3504 routed again; antenna rounds on 52 then 1 nets left none; slew pins at ss 1 to 12 (up to 0.62 ns on the nets of the resized cells); 35 minutes; database moved aside
eco-6,2026-12-24,0aa929d on the route-8 6_2_route.odb at 6 threads,ECO (stopped on an antenna net),,,,,0,,one macro repeater west of the descriptor for net42154; 4 nets changed by repair; 1856 nets routed again with 0 markers; antenna rounds on 38 1 and 1 nets left net39393 (592.84 against 400; it held diodes so repair added none and the router kept its wire); database kept apart; an earlier start at 9a973ac read a SPEF that eco-5 wrote after its changes as the routed design's and was stopped
eco-7,2026-12-24,5dd63dc on the route-8 6_2_route.odb at 8 threads,ECO (stopped on an antenna net),,,,,0,,eco-6 with each net that breaks an antenna rule though it holds a diode routed anew from its kept guides; one macro repeater; 1856 nets routed again with 0 markers; antenna rounds on 38 1 and 1 nets; net39393 came back each time with the same met1 ratio (592.84 against 400); database kept apart; 46 minutes
eco-8,2026-12-24,working tree of 439fd03 before the stage's rounds (a net that keeps an antenna break with a diode has its long met1 guides lifted) on the route-8 6_2_route.odb at 8 threads,ECO to its end,0.568,0,0.051,,0,,one macro repeater; 4 nets changed by repair and 1852 with extended points routed again with 0 markers; antenna round 1 on 38 nets (2 with diodes and 6 met1 guides lifted; net39393 among them) left none; slew pins at ss 1 to 1: place29344/A mended and the DAC port net dac_sample0[6] rerouted on 530 um of met1 and 284 um of met2 went from 0.407 to 0.517 ns; 25 minutes
eco-9,2026-12-24,c34bbf5 started by hand as round 2 on eco-8's database at 6 threads,ECO round 2 to its end and round 3 stopped,0.568,0,0.051,,0,,the port net routed again with 3 guides lifted (met1 to met3 and met2 to met4) and no longer over; 1814 nets with extended points routed again; antenna rounds on 11 and 2 nets left none; a new slow pin: banks/bank[5].macro/macro/din0[19] 0.51 ns (267 um of met2; 22 diodes); 37 minutes; round 3 (repair mended the din0 net) was stopped in its global route to free the cores
eco-10,2026-12-24,c34bbf5 (make eco in a clean checkout on copies of the route-8 stages; 8 threads),ECO rounds 1 to 3 (round 3 refused by its own comparison and make stopped),0.568,0,0.051,,0,,round 1 as eco-8 (1 slow pin: dac_sample0[6] 0.52 ns; 22 minutes); round 2 as eco-9 (1 slow pin: banks/bank[5].macro/macro/din0[19] 0.51 ns; 31 minutes); round 3: repair mended the din0 net but the reroute of 1808 nets with extended points brought back dac_sample0[6] at 0.52 ns and banks/bank[5].macro/macro/din0[17] at 0.50 ns (2 pins; 25 minutes)
eco-11,2026-12-24,e292877 (make eco on copies of the route-8 stages; 7 threads beside eco-10),ECO round 1 (refused by its own comparison),0.568,0,0.050,,0,,every rerouted net's met1 and met2 guides over 100 um lifted (296 guides of 237 nets): antenna rounds on 135 and 3 nets left none; slew pins at ss 1 to 3: banks/bank[5].macro/macro/din0[19] 0.56 ns and bank 5 din0[20] and bank 4 din0[21] at 0.51 ns; 38 minutes
eco-12,2026-12-24,210b3e0 (make eco in a clean checkout on copies of the route-8 stages; 8 threads),ECO rounds 1 and 2 to their end,0.568,0,0.051,,0,,round 1: one macro repeater (place29344/A mended); 4 nets changed by repair and 1852 with extended points routed again with 0 markers; antenna round 1 on 38 nets (2 with diodes; net39393 among them with 6 met1 guides lifted) left none; 1 slow pin after: dac_sample0[6] 0.52 ns; 21 minutes. Round 2 kept the wires with extended points and routed the port net alone again (no DRT-1231): 0 markers; 0 antenna nets; 0 slew pins at ss; 10 minutes
route-9,2026-12-24,7f41009 (route-8's stages to detailed route; ECO of eco-12 at 210b3e0; finish views sign-off and own checks at 7f41009; 8 threads),GDS and whole sign-off,0.568,0,0.036,0,0,611215,SIGNOFF PASS (28 passed; lock frozen rebuilt levels faults record not applicable); pending list empty; slew at ss 0 pins (worst 0.467 ns); antennas 0 nets; clock pin slew at tt 144.27 ps; port skew 0.198 ns; insertion 3.346 ns and skew 0.545 ns at ss; capture rule +0.164/+0.052 ns; hold cells 0.14%; IR 0.33%; power 134.5 mW; DRC LVS pass; scan shift 29312 bits and every own check pass
eco-13,2026-12-24,flow/eco.tcl of 0a0cd37 (make eco in a clean checkout on copies of the route-8 stages; 6 threads),ECO rounds 1 and 2 to their end,0.568,0,0.051,,0,,check of the congestion report names: the antenna round wrote congestion_eco_antenna.rpt and no file in the checkout root; round 1 as eco-12 (1 slow pin; 38 antenna nets mended by 193 diodes); round 2 left 0 slow pins and 0 antenna nets
place-10,2026-12-24,de66994 with the 189 port buffers fixed beside their pins (runs/place_10_port_buffers.tcl; not kept; 6 threads),global route estimate,-0.055,-0.055,0.025,4,,614763,output FIFO centre moved 19 um east (x 2258 to 2277; the DAC pins at 3053); global-place WNS -1.011 (was -0.746); global-route estimate -1.074 TNS -20.2 (was -1.214 and -22.2); HPWL 2.571 m (was 2.566)
route-10,2026-12-24,0a0cd37 (make signoff from an empty build folder in a clean checkout started at c053b25 and moved to 0a0cd37 before its ECO stage; 8 threads),GDS and whole sign-off,0.567,0,0.036,0,0,611215,SIGNOFF PASS (28 passed; lock frozen rebuilt levels faults record not applicable); pending list empty; ECO round 1 clean (antenna rounds on 37 and 1 nets; 0 slew pins); every project check passes; about 4 h 20 min; release 1.1
grt-1,2026-12-24,de66994 with global_route -resistance_aware in the first global route (not kept; 6 threads on route-8's 5_cts.odb),first global route (stopped after 94 minutes in the repair_design that follows it; route-8's whole stage took 46 minutes at 8 threads),,,,0,,,layer demand met1 177788 met2 148466 met3 103043 met4 25024 against 177671 148387 103200 25135 without the option; wire 4174458 um against 4175286
rep-1 to rep-7,2026-12-25,uncommitted flow/cts.tcl of f7f855b (by_name) against ca87360's,clock trees (rep-3 and rep-4: detailed route iterations 0 and 1),,,,,,,first parting stage is the clock trees (route-8 and route-10 differ in the pin order of clk_core_capture_channel_2); committed script gave two different trees in rep-5 and rep-6 (4 threads); fixed script gave identical 5_cts.odb in rep-1 and rep-2 (4 threads) and rep-7 (2 threads); detailed route iterations 0 and 1 identical twice at 2 threads and equal to route-10's figures (runs/repeat_1.rst)
layers-1,2026-12-25,f7f855b (single-thread scripts on route-10's 5_cts.odb and lanes2-1's 4_place.odb),global route estimate,-1.008,-20.5,,0,,,layer adjustments A B C moved demand from met1 and met2 to met3 and met4 but gave more slew pins (883 to 929-1428 one lane; 1127 to 1317-1752 two lanes) and worse setup; none adopted (runs/layers_1.rst)
lanes2-1,2026-12-25,df4c5f7 (make signoff-lanes2 from an empty build folder in a clean checkout; stages to detailed route at 1dc50ff content at 8 threads; detailed route on at 12 threads; ECO redone at df4c5f7 after its own check stopped the chain),GDS and whole sign-off,0.274,0,0.026,0,0,837742,two-lane derivative; placed setup +0.002 at ss; outline 3118.80 x 2086.24 um; slew at ss 67 pins (worst 0.567 ns on clock net clk_core_south_1_0_1_1_1); clk_core insertion 4.575 and skew 1.026 ns at ss; SIGNOFF FAIL on electrical alone (28 passed) (runs/lanes2_1.rst)
tree-1,2026-12-25,a6577d6 (report scripts on the tree and final databases of lanes2-1 and route-10; 4 threads; no stage run),analysis of the clk_core tree at ss,,,,,,,latest unit clkbuf_0_clk_core_south_1_0_1_1_1/A 4.066 ns against route-10 3.097 (zigzag trunk +0.36; 47 parked Farrow gates and their delay cells on its tap; three builder levels against two); 155 of 258 units over 1.0 ns early against one delay cell of at most 1.06 ns; the 0.27 ns from tree database to final is clk_core_riser_r2 routed 2201 um against 759 um placed (runs/tree_1.rst)
cts-4,2026-12-25,1e0516a (working copies of flow/cts.tcl on lanes2-1's placement and route-11's; 4 threads; trials stopped after the units),clock trees,-0.175,,,,,,two lanes and one: clk_core insertion 3.420 and 3.416 ns and skew 0.432 and 0.441 ns at ss on the tree databases (lanes2-1 4.301 and 0.884); offsets and capture rule pass at ss and ff; hold cells 0.08% and 0.13% (runs/cts_4.rst)
route-11,2026-12-25,77eea9d flow content (clean checkout begun at 1057958; placement 8 threads; tree and global route at eddcf17 6 threads; detailed route at 93b7692 7 threads; ECO at 77eea9d 7 threads; finish and views at 77eea9d 7 threads with the tt and ff views at 1 thread; sign-off at 003b300 -j 7; --release at 4d0d64c -j 7),"GDS, whole sign-off and release bars",0.477,0,0.041,0,0,608425,"one lane; SIGNOFF PASS (29 passed) with every project check, then --release SIGNOFF PASS (30 passed, record 21 of 21); clk_core insertion 3.394 ns and skew 0.532 ns at ss; clock pin slew at tt 146.0 ps after the ECO split two south leaves (156.54 ps at 0b4d89f); 0 slew pins at ss (worst 0.481 ns); IR drop 0.32%; power 132.7 mW (runs/route_11.rst)"
lanes2-2,2026-12-25,"77eea9d flow content (clean checkout begun at 1136659; placement 8 threads; tree and global route at eddcf17 8 threads; detailed route at 93b7692 8 threads; ECO again at 77eea9d, finish, views and make signoff-lanes2 at 003b300, 8 threads; --release at 4d0d64c -j 8; an earlier sign-off at 1ceb8a9 on the content of 0b4d89f passed with the same figures)","GDS, whole sign-off and release bars",0.127,0,0.035,0,0,829403,"two lanes; SIGNOFF PASS (30 passed) with every project check, then --release SIGNOFF PASS (31 passed, record 21 of 21); clk_core insertion 3.434 ns and skew 0.508 ns at ss; clock pin slew at tt 142.97 ps; 0 slew pins at ss (worst 0.439 ns); IR drop 0.39%; power 159.0 mW (runs/lanes2_2.rst)"
refactor-1,2026-12-25,working copy of this commit (flow/cts.tcl leaf_buffer and flow/macro_repeaters.tcl slow_loads) on copies of route-11's 4_place.odb (6 threads) and 6_2_route.odb (7 threads),clock trees and ECO,0.478,,0.045,,,,"one lane; 5_cts.odb, 7_eco_round_1.odb and 7_eco.odb equal route-11's byte for byte; the same path repeater at (825.24, 146.377) um (runs/refactor_1.rst)"
loop-1,2026-12-26,RTL of 2d8b756 (digest f8166ba1faef); runner of 15fad5f,"closed-loop RTL runs (Verilator), 4 to 6 at once",,,,,,,"SETPOINT 8 to 12 clean at RATIO 1.0 (reset gains) and 0.5275 (largest gains) at -820 to +820 ppm; underflows at SETPOINT 8 in bands up to 0.0804 / 0.0623 (reset gains) and 0.343 / 0.2907 (largest), one lane / two; stated bounds 0.089 / 0.069 / 0.38 / 0.32 passed the bounds sweep (1,212 runs of 300,000 cycles, none underflowed) (runs/loop_1.rst)"
route-12,2026-12-26,"clean checkout of 2d8b756 from an empty build folder, make views THREADS=6; first sign-off at 9674374; ECO again at 841ff46 (make views THREADS=6); sign-off -j 6 and the project checks at 4a0a622; ECO, finish and views again at af7dead, f338dca and 2987882 (THREADS=6), each with the same 7_eco.odb and final.odb; make signoff THREADS=6 again at af7dead; --release -j 6 at 2987882; ECO, finish and views again at 65ac901 (THREADS=6), the same files; make signoff THREADS=6 at 02a819d; --release -j 6 at 943af8d","GDS, whole sign-off and release bars",0.412,0,0.050,0,0,610723,"one lane, mended RTL; SIGNOFF PASS (29 passed) with every project check after the ECO buffered two loaded macro outputs, the same at af7dead; --release SIGNOFF PASS (30 passed, record 21 of 21) at 2987882 and at 943af8d; the first final database failed electrical alone (descriptor dout1[9] 27.66 fF against 27.56); clk_core insertion 3.394 ns and skew 0.545 ns at ss; clock pin slew at tt 146.2 ps; 0 slew pins at ss (worst 0.443 ns); IR drop 0.32%; power 133.1 mW (runs/route_12.rst)"
lanes2-3,2026-12-26,"same checkout as route-12, make views-lanes2 THREADS=7 at 2d8b756; ECO of 841ff46 stopped; ECO, finish and views at af7dead, f338dca and 2987882 (THREADS=8); sign-off at af7dead; make signoff-lanes2 THREADS=8 at 2987882; --release -j 8 at 506a97f","GDS, whole sign-off and release bars",0.412,0,0.037,0,0,830497,"two lanes, mended RTL; 70,680 cells; SIGNOFF PASS (30 passed) at 2987882 and --release SIGNOFF PASS (31 passed, record 21 of 21) at 506a97f, but the project's skew check fails: clk_core insertion 3.552 ns at ss (at most 3.5), at the descriptor's clk1; at af7dead the sign-off failed port skew on clk_stor (ingress/beat_data[19] 0.514 ns early) and at f338dca the ECO's first round was dropped (descriptor dout1[31] 35.8 fF); clock pin slew at tt 142.37 ps; 0 slew pins at ss (worst 0.424 ns); IR drop 0.39%; power 158.7 mW; mutants 26 of 30 (runs/lanes2_3.rst)"
lanes2-4,2026-12-27,"continues lanes2-3 in its checkout; ECO at 8648bf8 stopped; ECO, finish and views at 65ac901 (THREADS=8); make signoff-lanes2 THREADS=8 at 02a819d; --release -j 8 at 943af8d","GDS, whole sign-off and release bars",0.413,0,0.034,0,0,830449,"two lanes, mended RTL; the ECO's macro clock step swapped the descriptor's first clk1 delay cell to clkdlybuf4s18_1; SIGNOFF PASS (30 passed) with every project check at 02a819d and --release SIGNOFF PASS (31 passed, record 21 of 21) at 943af8d; clk_core insertion 3.451 ns and skew 0.493 ns at ss (3.552 ns in lanes2-3); descriptor capture margin +0.052 ns at ff; clock pin slew at tt 142.37 ps; 0 slew pins at ss (worst 0.438 ns); IR drop 0.39%; power 158.7 mW; mutants 26 of 30 (runs/lanes2_4.rst)"
