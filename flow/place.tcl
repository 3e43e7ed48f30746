# Mudgee-ROB placement

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/4_2_stitch.odb
read_constraints
set_routing
estimate_parasitics -placement

# Repair slew, capacitance, fanout and long wires
repair_design
global_connect

# Legalize
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow and fast corners together
# Hold waits for the clock tree, since ideal clocks show none of its skew.
repair_timing -setup -skip_last_gasp
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 4_place
write_def $::env(FLOW_BUILD)/4_place.def

# Report timing and an overflow estimate
source $::env(PROJECT_ROOT)/flow/report_paths.tcl
set congestion $::env(FLOW_BUILD)/reports/congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    foreach {-> count} [regexp -all -inline {overflow:(\d+)} [read [open $congestion]]] { incr overflow $count }
}
set figures [open $::env(FLOW_BUILD)/reports/figures.txt a]
puts $figures "overflow_estimate $overflow"
close $figures
puts "place: global route overflow estimate $overflow"
