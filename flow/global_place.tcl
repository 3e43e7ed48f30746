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

# Keep each bank's capture registers beside its read edge
# Each register that a bank's dout1 pin drives is fixed in the first two
# full rows of the channel, at the pin's own x where the row is free, and
# the clock gate that clocks them in the second row. Left to the placer, the
# end banks' registers went up to 860 um toward the reader.
set block [ord::get_db_block]
set halo 5000
set taps {}
foreach inst [$block getInsts] {
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
        dict lappend taps [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}

# Put a cell at the first free site at or after x in a row, short of the limit
proc fix_in_row {inst row x limit} {
    global taps
    set master [$inst getMaster]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    set blocked [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x0 x1
        if {$x < $x1 && $x + [$master getWidth] > $x0} { set x $x1 }
    }
    if {$x + [$master getWidth] > $limit} { return "" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict lappend taps [$box yMin] [list $x [expr {$x + [$master getWidth]}]]
    return [expr {$x + [$master getWidth]}]
}

foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    set box [$bank getBBox]
    set south [expr {[$bank getOrient] eq "R0"}]

    # Find the channel rows next to the read edge
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
        set gap [expr {$south ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax]}]
        if {$gap >= $halo} { lappend rows [list $gap $row] }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 1] { lindex $entry 1 }]

    # Find the registers and their clock gate
    set flops {}
    set gate ""
    foreach iterm [$bank getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [lindex [$iterm getAvgXY] 1]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
            lappend flops [list $pin_x $inst]
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL" && [string match *sdlclkp* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
    }

    # Fix them in the rows
    set cursor [list [$box xMin] [$box xMin]]
    foreach entry [lsort -integer -index 0 $flops] {
        lassign $entry pin_x flop
        set placed 0
        foreach index {0 1} {
            set x [expr {max($pin_x - [[$flop getMaster] getWidth] / 2, [lindex $cursor $index])}]
            set end [fix_in_row $flop [lindex $rows $index] $x [$box xMax]]
            if {$end ne ""} {
                lset cursor $index $end
                set placed 1
                break
            }
        }
        if {!$placed} { error "global_place: no room beside [$bank getName] for [$flop getName]" }
    }
    if {$gate ne ""} {
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[fix_in_row $gate [lindex $rows 1] [expr {max($middle, [lindex $cursor 1])}] [$box xMax]] eq ""} {
            error "global_place: no room beside [$bank getName] for [$gate getName]"
        }
    }
    puts "global_place: [llength $flops] registers and [expr {$gate ne ""}] clock gate fixed beside [$bank getName]"
}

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
