# Mudgee-ROB scan shift mode

# Clocks
# The chip drives every clock port from the 20 MHz scan clock in this mode.
create_clock -name scan_core -period 50.0 [get_ports clk_core]
create_clock -name scan_stor -period 50.0 [get_ports clk_stor]
create_clock -name scan_dac -period 50.0 [get_ports clk_dac]
create_clock -name scan_reg -period 50.0 [get_ports clk_reg]

set_clock_uncertainty -setup 1.500 [all_clocks]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Test mode bypasses the reset synchronizers, so that scan controls every
# reset. Scan enable stays free and is timed below.
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# Transition limit
# No cell meets the SRAMs' 0.04 ns limit on addr and wmask. The flow reads
# their view without it, and this limit, the view's default for its other
# inputs, holds those pins instead (OpenSTA sets it for the whole design).
set_max_transition 0.5 [current_design]

# Port budgets, 20% of the shift period from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival scan_core]
set storage [at_mean_arrival scan_stor]
set dac [at_mean_arrival scan_dac]
set register [at_mean_arrival scan_reg]

# Scan enable
# It reaches the scan flops and clock gates of all four domains.
set_input_delay {*}$core -max 10.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$storage -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$storage -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$dac -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$dac -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0.0 -add_delay [get_ports scan_en]

# Scan chains
# The chains follow the longest-chain rule for the lane count that ROB_LANES
# names: clk_core takes chains 0 to 3 with one lane and 0 to 4 with two,
# clk_stor the rest up to chain 5, clk_dac chain 6 and clk_reg chain 7.
if {![info exists ::env(ROB_LANES)] || $::env(ROB_LANES) ni {1 2}} {
    error "shift.sdc: ROB_LANES must name the lane count, 1 or 2"
}
set core_chains [expr {$::env(ROB_LANES) == 1 ? 4 : 5}]
set core_scan_in {}
set core_scan_out {}
set storage_scan_in {}
set storage_scan_out {}
for {set chain 0} {$chain < 6} {incr chain} {
    set group [expr {$chain < $core_chains ? "core" : "storage"}]
    lappend ${group}_scan_in "scan_in\[$chain\]"
    lappend ${group}_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$storage -max 10.0 [get_ports $storage_scan_in]
set_input_delay {*}$storage -min 0.0 [get_ports $storage_scan_in]
set_output_delay {*}$storage -max 10.0 [get_ports $storage_scan_out]
set_output_delay {*}$storage -min 0.0 [get_ports $storage_scan_out]
set_input_delay {*}$dac -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$dac -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$dac -max 10.0 [get_ports {scan_out[6]}]
set_output_delay {*}$dac -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$register -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# Storage stream, west edge
set_input_delay {*}$storage -max 10.0 [get_ports {stor_tdata[*] stor_tvalid stor_tlast}]
set_input_delay {*}$storage -min 0.0 [get_ports {stor_tdata[*] stor_tvalid stor_tlast}]
set_output_delay {*}$storage -max 10.0 [get_ports stor_tready]
set_output_delay {*}$storage -min 0.0 [get_ports stor_tready]

# DAC samples, east edge
set_output_delay {*}$dac -max 10.0 [get_ports {dac_sample0[*] dac_sample1[*] dac_valid}]
set_output_delay {*}$dac -min 0.0 [get_ports {dac_sample0[*] dac_sample1[*] dac_valid}]

# Register port, south edge
set_input_delay {*}$register -max 10.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 10.0 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_rdata[*] reg_ack}]

# Start and status, south edge
set_input_delay {*}$core -max 10.0 [get_ports ctl_start]
set_input_delay {*}$core -min 0.0 [get_ports ctl_start]
set_output_delay {*}$core -max 10.0 [get_ports {ctl_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ctl_status[*]}]

# Resets
# Test mode passes each reset straight to the registers of its domain, and
# those of the other side of each FIFO. The tester holds them steady while
# shifting, and the bound of one shift period keeps the reset tree within a
# cycle.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_stor_n rst_dac_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stor_n rst_dac_n rst_reg_n}]

# Crossings
# The bounds of functional mode at the shift period: each synchronized
# crossing is bounded by the period of its launching clock, with latency
# ignored, and its hold is not checked, because the functional paths between
# domains stay live while scan enable is low.

# Bound the ingress write pointer and flush
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_stor] -to [get_clocks scan_core]
set_false_path -hold -from [get_clocks scan_stor] -to [get_clocks scan_core]

# Bound the ingress read pointer and flush
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_core] -to [get_clocks scan_stor]
set_false_path -hold -from [get_clocks scan_core] -to [get_clocks scan_stor]

# Bound the output write pointer and flush
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_core] -to [get_clocks scan_dac]
set_false_path -hold -from [get_clocks scan_core] -to [get_clocks scan_dac]

# Bound the output read pointer, underflow count and DAC-side hold
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_dac] -to [get_clocks scan_core]
set_false_path -hold -from [get_clocks scan_dac] -to [get_clocks scan_core]

# Bound the register request
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_reg] -to [get_clocks scan_core]
set_false_path -hold -from [get_clocks scan_reg] -to [get_clocks scan_core]

# Bound the register acknowledge and the core reset's flag on clk_reg
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks scan_core] -to [get_clocks scan_reg]
set_false_path -hold -from [get_clocks scan_core] -to [get_clocks scan_reg]

# Qualified data
# As in functional mode, held data must arrive within two periods of the
# capture clock, because its qualifier passes a two-stage synchronizer and is
# used one cycle later. Each bound is 100 ns less the skew limits of both
# clocks (1.3 ns) and the setup uncertainty of 1.5 ns.

# Bound the register command
set_max_delay 97.2 -ignore_clock_latency -from [get_cells {regs/command_*}] -to [get_clocks scan_core]

# Bound the register read data
set_max_delay 97.2 -ignore_clock_latency -from [get_cells {regs/core_rdata*}] -to [get_cells {regs/reg_rdata*}]

# Bound the ingress FIFO entries
set_max_delay 97.2 -ignore_clock_latency -from [get_cells {ingress/fifo/storage*}] -to [get_clocks scan_core]

# Bound the output FIFO words
set_max_delay 97.2 -ignore_clock_latency -from [get_cells {outfifo/fifo/storage*}] -to [get_clocks scan_dac]
