# Mudgee-ROB functional mode

# Clocks
create_clock -name clk_core -period 12.698 [get_ports clk_core]
create_clock -name clk_stor -period 13.333 [get_ports clk_stor]
create_clock -name clk_dac -period 16.276 [get_ports clk_dac]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]

set_clock_uncertainty -setup 0.381 [get_clocks clk_core]
set_clock_uncertainty -setup 0.400 [get_clocks clk_stor]
set_clock_uncertainty -setup 0.489 [get_clocks clk_dac]
set_clock_uncertainty -setup 1.200 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# Functional operation keeps scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Storage stream, west edge
set storage [at_mean_arrival clk_stor]
set_input_delay {*}$storage -max 6.0 [get_ports {stor_tdata[*] stor_tvalid stor_tlast}]
set_input_delay {*}$storage -min 0.0 [get_ports {stor_tdata[*] stor_tvalid stor_tlast}]
set_output_delay {*}$storage -max 6.0 [get_ports stor_tready]
set_output_delay {*}$storage -min 0.0 [get_ports stor_tready]

# DAC samples, east edge
set dac [at_mean_arrival clk_dac]
set_output_delay {*}$dac -max 8.1 [get_ports {dac_sample0[*] dac_sample1[*] dac_valid}]
set_output_delay {*}$dac -min 0.0 [get_ports {dac_sample0[*] dac_sample1[*] dac_valid}]

# Register port, south edge
set register [at_mean_arrival clk_reg]
set_input_delay {*}$register -max 16.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 16.0 [get_ports {reg_rdata[*] reg_ack}]
set_output_delay {*}$register -min 0.0 [get_ports {reg_rdata[*] reg_ack}]

# Start and status, south edge
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 5.7 [get_ports ctl_start]
set_input_delay {*}$core -min 0.0 [get_ports ctl_start]
set_output_delay {*}$core -max 5.7 [get_ports {ctl_status[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ctl_status[*]}]

# Scan chains, 20% of each domain's period
# The chains follow the longest-chain rule for the lane count that ROB_LANES
# names: clk_core takes chains 0 to 3 with one lane and 0 to 4 with two,
# clk_stor the rest up to chain 5, clk_dac chain 6 and clk_reg chain 7.
if {![info exists ::env(ROB_LANES)] || $::env(ROB_LANES) ni {1 2}} {
    error "func.sdc: ROB_LANES must name the lane count, 1 or 2"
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
set_input_delay {*}$core -max 2.540 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2.540 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$storage -max 2.667 [get_ports $storage_scan_in]
set_input_delay {*}$storage -min 0.0 [get_ports $storage_scan_in]
set_output_delay {*}$storage -max 2.667 [get_ports $storage_scan_out]
set_output_delay {*}$storage -min 0.0 [get_ports $storage_scan_out]
set_input_delay {*}$dac -max 3.256 [get_ports {scan_in[6]}]
set_input_delay {*}$dac -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$dac -max 3.256 [get_ports {scan_out[6]}]
set_output_delay {*}$dac -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$register -max 8.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max 8.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Each reset is asserted asynchronously and released through a synchronizer
# of its domain, so it has no input delay. The bound of one clk_core period
# brings an assertion to every synchronizer it reaches, both sides of each
# FIFO included, within a cycle of the fastest clock.
set_max_delay 12.698 -ignore_clock_latency -from [get_ports {rst_core_n rst_stor_n rst_dac_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stor_n rst_dac_n rst_reg_n}]

# Crossings
# Each synchronized crossing is bounded by the period of the clock that
# launches it, with latency ignored, and its hold is not checked. Gray
# pointer bits then arrive within one source cycle of each other.

# Bound the ingress write pointer and flush
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk_stor] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_stor] -to [get_clocks clk_core]

# Bound the ingress read pointer and flush
set_max_delay 12.698 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stor]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stor]

# Bound the output write pointer and flush
set_max_delay 12.698 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dac]

# Bound the output read pointer, underflow count and DAC-side hold
set_max_delay 16.276 -ignore_clock_latency -from [get_clocks clk_dac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_dac] -to [get_clocks clk_core]

# Bound the register request
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Bound the register acknowledge and the core reset's flag on clk_reg
set_max_delay 12.698 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Qualified data
# Held data is launched on the same edge as its qualifier, which passes a
# two-stage synchronizer and is used one cycle later, so the earliest capture
# comes two capture periods after the launch. Each bound is that time less
# the unscheduled skew limits of both clocks and the capture clock's setup
# uncertainty, which the timer leaves out of a bound that ignores latency.

# Bound the register command to two clk_core periods
set_max_delay 23.7 -ignore_clock_latency -from [get_cells {regs/command_*}] -to [get_clocks clk_core]

# Bound the register read data to two clk_reg periods
set_max_delay 77.5 -ignore_clock_latency -from [get_cells {regs/core_rdata*}] -to [get_cells {regs/reg_rdata*}]

# Bound the ingress FIFO entries to two clk_core periods
set_max_delay 23.7 -ignore_clock_latency -from [get_cells {ingress/fifo/storage*}] -to [get_clocks clk_core]

# Bound the output FIFO words to two clk_dac periods
set_max_delay 30.7 -ignore_clock_latency -from [get_cells {outfifo/fifo/storage*}] -to [get_clocks clk_dac]
