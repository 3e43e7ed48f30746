# Mudgee-ROB global route

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/5_cts.odb

# Propagate clocks once the tree is built
# Without a tree the clock ports still drive register clock pins directly,
# and the clocks stay ideal.
set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set clock_sinks [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "is_register_clock == 1"]
set ::clock_tree_built [expr {[llength $clock_sinks] == 0}]
puts "global_route: clock tree built $::clock_tree_built"
read_constraints
set_routing

# Reserve routing resources by layer
# With the flat 0.2 of set_routing, met1 carried 30% of its tracks and met4
# only 3%. These values move a fifth of the met1 demand up to met3, which
# leaves the pin layers room for the detailed router, for 0.7% more wire.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Route
# Without -allow_congestion the router stops with an error (GRT-0116) on any
# overflow that its extra iterations leave. The congestion report can list
# overflow that those iterations removed later, so only the final table of
# the log counts.
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
file delete $reports/congestion_grt.rpt
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_grt.rpt -verbose
puts "global_route: no overflow"

# Repair slew and capacitance on the routed estimates
# The routed estimates load many nets past the 0.5 ns slew limit that the
# placement's repair met. The margins leave room for the antenna diodes that
# follow. conb_1 keeps a site free each side in legalization to avoid npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -global_routing
repair_electrical -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# Repeat the wires with slow estimates that cross a bank row
# Each repeater stands in a gap between banks or in the corridor, near the
# height that halves its wire. In route-6 the nets that broke the slew limit
# had estimates of 0.33 ns or more, and extraction read such nets up to 1.7
# times their estimates, so nets from 0.28 ns are repeated. With a repeater
# on every crossing wire ahead of global route (294 on the route-6 clock tree
# database), the router was still in overflow after 49 iterations and then
# dropped a clock net's wide-wire rule.
source $::env(PROJECT_ROOT)/flow/row_repeaters.tcl
estimate_parasitics -global_routing
global_route -start_incremental
set repeaters [row_repeaters sky130_fd_sc_hd__buf_8 0.28]
puts "global_route: $repeaters row repeaters"
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repeaters.rpt
global_connect

# Repair setup, then hold, at the slow and fast corners together
# The routed estimates are the last before extraction, and a change here
# costs no extra detailed route. The hold margin covers the gap between
# these estimates and the extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
global_connect
puts "global_route: no overflow after repair"

# Repair antennas
# The SRAM views carry ANTENNAGATEAREA on every input, so the nets into the
# macros are repaired too. Jumpers come first, since each diode loads its
# net, and long clock trunks in route-1 took up to 60 diodes, which repair
# cannot buffer.
repair_antennas -jumper_only -ratio_margin 30
repair_antennas -iterations 5 -ratio_margin 30
global_connect
set diodes [llength [get_cells -quiet -filter "ref_name == sky130_fd_sc_hd__diode_2"]]
puts "global_route: $diodes antenna diodes"

# Repair the slew that the diodes add
# The margin is that of the first repair, so that a net the diodes push past
# it is repaired to the same target. At 10 the reader's buf_4 nets of route-7
# were left at 0.40 and 0.45 ns on these estimates and extracted at 0.50 to
# 0.54 ns, since extraction reads such wires 1.1 to 1.3 times their
# estimates.
estimate_parasitics -global_routing
repair_electrical -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_diodes.rpt
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $reports/antennas_grt.rpt]
puts "global_route: $antenna_nets nets break antenna rules after repair"

# Estimate parasitics from the routes
estimate_parasitics -global_routing
save_stage 6_1_grt

# Report functional timing
# The flow frees scan_en, which functional mode holds at 0.
set_case_analysis 0 [get_ports scan_en]
set slow ss_100C_1v60
set fast ff_n40C_1v95
set timing $reports/timing_grt.txt
report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $timing
report_checks -path_delay min -scenes $fast -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $slow >> $timing
set slews [count_slew_pins $slow $reports/slew_grt.txt]
set figures [open $reports/figures_grt.txt w]
puts $figures "setup_wns_ss [format %.3f [sta::worst_slack -max -corner $slow]]"
puts $figures "setup_tns_ss [format %.3f [sta::total_negative_slack -max -corner $slow]]"
puts $figures "hold_wns_ff [format %.3f [sta::worst_slack -min -corner $fast]]"
puts $figures "hold_wns_ss [format %.3f [sta::worst_slack -min -corner $slow]]"
puts $figures "slew_violations $slews"
puts $figures "antenna_nets $antenna_nets"
puts $figures "antenna_diodes $diodes"
puts $figures "row_repeaters $repeaters"
close $figures
puts [read [open $reports/figures_grt.txt]]
