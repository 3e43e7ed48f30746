# Mudgee-ROB global placement

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/3_scan.odb
read_constraints
set_routing

# Give each constant input its own tie cell
repair_tie_fanout [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/LO] 0]
repair_tie_fanout [lindex [get_lib_pins */sky130_fd_sc_hd__conb_1/HI] 0]

# Drop synthesis buffers and buffer the ports
# Timing repair rebuilds the buffering from the placed wires.
remove_buffers
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4

# Place
# The logic covers little of the free area, so a target density of 55%
# keeps each unit compact and its nets short.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# Join the placer's repair buffers to the supplies
global_connect
save_stage 4_1_global

estimate_parasitics -placement
puts [format "global_place: setup WNS %.3f ns, TNS %.1f ns at ss" \
    [sta::worst_slack -max -corner ss_100C_1v60] [sta::total_negative_slack -max -corner ss_100C_1v60]]
