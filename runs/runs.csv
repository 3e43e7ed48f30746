run,date,commit,stage reached,setup WNS ss (ns),setup TNS ss (ns),hold WNS ff (ns),overflow,DRC count,cell area (um2),note
synth-1,2026-12-22,uncommitted RTL of fd43f0b,synthesis,,,,,,645429,105577 cells; farrow 66820
place-1,2026-12-22,uncommitted flow before bcf1a08,detailed placement (failed),,,,,,,DPL-0033 on taps under the corridor blockage; open supplies on repair buffers
place-2,2026-12-22,uncommitted flow before bcf1a08,detailed placement,-0.055,-0.202,0.059,not made,,938184,GRT-0029 on probe cells; scan_en unbuffered
place-3,2026-12-22,flow of bcf1a08,global route estimate,-0.055,-0.155,0.058,3,,942595,capture registers of end banks far from their read edge
ci-1,2026-12-22,bcf1a08,global placement (CI),,,,,,,floorplan check failed: utilization 52.2% against 48%
ci-2,2026-12-22,55c0484,global placement (CI),,,,,,,utilization 48.0%; floorplan check failed on a 245.7 um corridor; passes with the corridor rule of the next commit
place-4,2026-12-22,uncommitted flow of 0589abd with capture registers fixed,global route estimate,-0.152,-1.118,0.073,3,,952265,capture registers beside their banks; bank read 5.03 ns; 16 farrow endpoints
ci-3,2026-12-22,09d05a5,global placement (CI),,,,,,,whole make ci passed in a clean clone in 36 minutes; capture rule and its fault case pass
