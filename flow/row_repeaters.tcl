# Mudgee-ROB repeaters for wires that cross a row of banks
#
# The bank macros obstruct met1 to met4 over 97% or more of their area, so a
# wire from one side of a bank row to the other runs through a 60 um gap
# between banks or through the west corridor, mostly on met2, for at least
# the 416.5 um of the row's height. In route-6 the signed-off slew at ss
# broke 0.5 ns on 20 such nets, where one buffer drove pins 440 to 770 um
# apart through a gap on met1 and met2 (net42189: 314 um of met1 and 499 um of met2,
# 1.42 kOhm and 167 fF extracted at ss), where the estimates of global route
# read 0.33 to 0.45 ns. Repair cannot split these wires itself: it puts its
# buffer on the straight line across the macro, and legalization moves it
# back to the row's edge.
#
# The step runs on the global routes, after the first repair. For each
# signal net whose driver lies on one side of a bank row and some of whose
# loads lie beyond the row's middle on the other (a pin on a bank's far face
# counts; a driver in a gap or the corridor takes the side of the middle it
# stands on, as did a buf_16 to seven clock gate enables and a buffer that
# fed a bank's far face from a gap, both over the limit in route-7), with a worst slew at those loads of at least slew_floor on the
# routed estimates, it puts a buffer in the gap or corridor that the
# shortest way round takes, at the height that halves the wire within the
# middle two thirds of the row, and moves the far loads onto the buffer's
# output. The new net is checked again without the floor, so a wire that
# crosses both rows gets a repeater in each. Clock nets are left to the clock
# tree stage. The repair after this step sizes the new buffers.

# Name a pin as the timer does
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc row_repeaters {master {slew_floor 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(5.0 * $dbu)}]
    set core [$block getCoreArea]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "row_repeaters: no master $master" }
    set cell_width [$cell getWidth]

    # Rows of banks and the passes beside and between them
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
        set box [$inst getBBox]
        dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
    }
    if {[dict size $rows] != 2} {
        error "row_repeaters: found [dict size $rows] bank rows, expected 2"
    }
    set row_passes {}
    dict for {span banks} $rows {
        set banks [lsort -integer -index 0 $banks]
        set passes {}
        set left [$core xMin]
        foreach bank $banks {
            lassign $bank x0 x1
            lappend passes [list $left [expr {$x0 - $halo}]]
            set left [expr {$x1 + $halo}]
        }
        lappend passes [list $left [$core xMax]]
        set usable {}
        foreach pass $passes {
            lassign $pass lo hi
            if {$hi - $lo >= 2 * $cell_width} { lappend usable [list $lo [expr {$hi - $cell_width}]] }
        }
        dict set row_passes $span $usable
    }

    # Nets to look at: signal nets driven by a cell, off the clock network
    set work {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[llength [$net getITerms]] < 2} continue
        lappend work $net
    }
    set count 0
    set groups {}
    set made {}
    while {[llength $work] > 0} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
        lassign [$driver getAvgXY] ok dx dy
        if {!$ok} { error "row_repeaters: no place for [[$driver getInst] getName]" }
        dict for {span passes} $row_passes {
            lassign $span y0 y1
            set middle [expr {($y0 + $y1) / 2}]
            # A driver that stands in a gap or the corridor beside this row
            # takes the side of the row's middle that it stands on. A
            # repeater that this step put beside the row already splits the
            # wire there, so its net is not taken across the same row again.
            set inside [expr {$dy >= $y0 && $dy <= $y1}]
            if {$inside && [dict exists $made $net]} continue
            set below [expr {$inside ? $dy < $middle : $dy < $y0}]
            set far {}
            set sum 0
            set sum_y 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver || ![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok lx ly
                if {!$ok} { error "row_repeaters: no place for [[$iterm getInst] getName]" }
                if {($below && $ly > $middle) || (!$below && $ly < $middle)} {
                    lappend far $iterm
                    incr sum $lx
                    incr sum_y $ly
                }
            }
            if {[llength $far] == 0} continue
            if {![info exists on_clock($net)]} {
                set name [string map {\\ ""} [$net getName]]
                set on_clock($net) [llength [get_pins -quiet -of_objects [get_nets $name] -filter "is_clock==1"]]
            }
            if {$on_clock($net)} break
            # Only nets that this step did not make are held to the floor
            if {$slew_floor > 0 && ![dict exists $made $net]} {
                set worst 0
                foreach iterm $far {
                    set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
                }
                if {$worst < $slew_floor} continue
            }
            # The pass that the shortest way round takes
            set lx [expr {$sum / [llength $far]}]
            set ly [expr {$sum_y / [llength $far]}]
            set best ""
            foreach pass $passes {
                lassign $pass lo hi
                set x [expr {max($lo, min($hi, ($dx + $lx) / 2 - $cell_width / 2))}]
                set cost [expr {abs($dx - $x) + abs($lx - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $lo] }
            }
            set x [lindex $best 1]
            # The height that halves the wire, kept to the middle two thirds
            set vertical [expr {abs($ly - $dy)}]
            set total [expr {abs($dx - $x) + $vertical + abs($lx - $x)}]
            set y [expr {$below ? $dy + ($total / 2 - abs($dx - $x)) : $dy - ($total / 2 - abs($dx - $x))}]
            set margin [expr {($y1 - $y0) / 6}]
            set y [expr {max($y0 + $margin, min($y1 - $margin, $y))}]
            # The repeater and its net
            # The resizer's own command makes them, so that the routed
            # estimates follow the change (raw database edits here stopped
            # the next timing repair with EST-0104). The command appends one
            # number to both names, so the net gets a name of its own: a
            # net named like its repeater broke the route-7 netlist and SPEF.
            incr count
            set loads [lmap iterm $far { get_pins [pin_name $iterm] }]
            set options [list -load_pins $loads -buffer_cell $master -buffer_name row_repeater \
                -net_name row_repeater_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            if {[llength $loads] > 1} {
                lappend options -net [get_nets -of_objects [get_pins [pin_name $driver]]]
            }
            set buffer [insert_buffer {*}$options]
            set inst [sta::sta_to_db_inst $buffer]
            set out [[$inst findITerm X] getNet]
            dict set made $out 1
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict lappend groups [list $y0 $y1 [lindex $best 2]] [list $y $inst]
            lappend work $out
            # The rest of the net may still cross the other row
            lappend work $net
            break
        }
    }

    # Spread each pass's repeaters evenly over the middle two thirds of the
    # row, in the order of the heights that halve their wires, so that their
    # pins do not crowd a few rows of the gap
    dict for {key members} $groups {
        lassign $key y0 y1
        set margin [expr {($y1 - $y0) / 6}]
        set span [expr {$y1 - $y0 - 2 * $margin}]
        set members [lsort -real -index 0 $members]
        set n [llength $members]
        foreach member $members slot [lsearch -all $members *] {
            set inst [lindex $member 1]
            set y [expr {round($y0 + $margin + $span * ($slot + 0.5) / $n)}]
            $inst setLocation [lindex [$inst getLocation] 0] $y
        }
    }
    return $count
}
