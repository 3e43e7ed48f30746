# Mudgee-ROB ECO on the routed design

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/6_2_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
set slow ss_100C_1v60
set fast ff_n40C_1v95

# Extract the routed wires at both corners
# The kit's maximum and minimum RC rules go with the slow and fast corners,
# as in the finish stage and in sign-off.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set spef_folder $::env(FLOW_BUILD)/eco
file mkdir $spef_folder
define_process_corner -ext_model_index 0 X
foreach {corner rc} [list $slow max $fast min] {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef_folder/$corner.spef
}
foreach corner [list $slow $fast] {
    read_spef -corner $corner $spef_folder/$corner.spef
}

# Report the figures before the ECO
proc report_figures {label} {
    global slow fast
    set setup [sta::worst_slack -max -corner $slow]
    set total [sta::total_negative_slack -max -corner $slow]
    set hold [sta::worst_slack -min -corner $fast]
    puts [format "eco: %s setup %.3f ns (TNS %.3f) at ss, hold %.3f ns at ff" $label $setup $total $hold]
    return [list $setup $total $hold]
}
set before [report_figures before]

# Record every instance, so that the touched nets can be found afterwards
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup and hold
# Repair estimates the wires from placement, since on the routed design it
# fails to rebuild nets from the global routes (RSZ-0074). The hold margin
# covers the gap between those estimates and the extracted wires. Unchanged
# cells are locked during legalization, so that only new and resized cells
# move.
global_route -start_incremental
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of every net whose pins were added, moved or resized
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
set removed 0
foreach name [dict keys $placed] {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted, $removed cells removed"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# Route the changed nets and repair antennas
set drc $reports/drc_eco.rpt
file delete $drc
detailed_route -output_drc $drc -verbose 1
set antenna_report $reports/antennas_eco.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    puts "eco: antenna round $round on $antenna_nets nets"
    repair_antennas -ratio_margin 30
    global_connect
    detailed_route -output_drc $drc -verbose 1
    set antenna_nets [check_antennas -report_file $antenna_report]
}
set markers [count_markers $drc]
if {![design_is_routed -verbose]} {
    error "eco: some nets are not routed"
}
puts "eco: $markers DRC markers, $antenna_nets nets break antenna rules"
check_placement -verbose
save_stage 7_eco

# Report the figures after the ECO
foreach corner [list $slow $fast] {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.[expr {$corner eq $slow ? "max" : "min"}].calibre
    write_spef $spef_folder/$corner.spef
    read_spef -corner $corner $spef_folder/$corner.spef
}
set after [report_figures after]
set figures [open $reports/figures_eco.txt w]
foreach {key value} [list setup_wns_ss_before [lindex $before 0] setup_tns_ss_before [lindex $before 1] \
    hold_wns_ff_before [lindex $before 2] setup_wns_ss [lindex $after 0] setup_tns_ss [lindex $after 1] \
    hold_wns_ff [lindex $after 2]] {
    puts $figures "$key [format %.3f $value]"
}
puts $figures "drc_markers $markers"
puts $figures "antenna_nets $antenna_nets"
close $figures
report_checks -path_delay max -scenes $slow -group_path_count 10 -digits 3 > $reports/timing_eco.txt
report_checks -path_delay min -scenes $fast -group_path_count 10 -digits 3 >> $reports/timing_eco.txt
