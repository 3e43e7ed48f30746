# Cells by unit and flops by domain

source $::env(PROJECT_ROOT)/flow/load.tcl
read_physical_views
read_verilog $::env(SYNTH_NETLIST)
link_design mudgee_rob
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

set block [ord::get_db_block]
set report [open $::env(SYNTH_BUILD)/cells_by_unit.txt w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}

# Count cells and area under each instance of the top
# Cells outside any unit (ports' buffers, ties) count under the top.
set counts {}
set areas {}
set total_cells 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $unit
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    incr total_cells
    set total_area [expr {$total_area + $area}]
}
say [format "%-28s %8s %12s" unit cells "area (um2)"]
foreach unit [lsort [dict keys $counts]] {
    say [format "%-28s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
say [format "%-28s %8d %12.0f" total $total_cells $total_area]

# Count flops by clock domain
# Gated clocks count with their master, and the SRAMs are left out.
say ""
set flops {}
foreach clock {clk_core clk_stor clk_dac clk_reg} {
    set count 0
    foreach cell [all_registers -edge_triggered -clock $clock -cells] {
        if {[string match sky130_fd_sc_hd__* [get_property $cell ref_name]]} { incr count }
    }
    dict set flops $clock $count
}

# Allot the eight chains
# Each domain gets one chain, and each further chain goes to the domain whose
# chains are then the longest.
set chains [dict map {clock count} $flops { expr {1} }]
for {set extra 0} {$extra < 4} {incr extra} {
    set longest ""
    dict for {clock count} $flops {
        set length [expr {double($count) / [dict get $chains $clock]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $clock
            set longest_length $length
        }
    }
    dict incr chains $longest
}
say [format "%-12s %8s %8s %14s" domain flops chains "chain length"]
dict for {clock count} $flops {
    set number [dict get $chains $clock]
    say [format "%-12s %8d %8d %14s" $clock $count $number \
        "[expr {$count / $number}] to [expr {($count + $number - 1) / $number}]"]
}
close $report
