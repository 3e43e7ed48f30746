# Mudgee-ROB scan flops

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin of the same drive
# The kit's twin of each flop, enable flops included, adds SCD and SCE and
# keeps every other pin.
# OpenROAD's scan_replace picks twins with an unused second output, and
# odb cannot swap masters whose pin counts differ, so each flop is rebuilt
# under its own name. SCE joins scan_en at once. Until the chains are
# stitched after placement, SCD takes the flop's own output, which keeps it
# a constrained endpoint without adding a cell.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> kind]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$kind]
    if {$twin eq "NULL"} { error "scan_replace: no scan twin for [$master getName]" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    set output [dict get $connections [expr {[dict exists $connections Q] ? "Q" : "Q_N"}]]
    [$inst findITerm SCD] connect $output

    dict incr kinds $kind
    incr swapped
}
dict for {kind count} $kinds {
    puts "scan_replace: $count $kind"
}
puts "scan_replace: $swapped flops swapped"

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "scan_replace: $left plain flops left" }

# Join the new flops to the supplies
global_connect

save_stage 3_scan
