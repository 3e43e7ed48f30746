# Mudgee-ROB repeaters for wires that cross a row of banks
#
# The bank macros obstruct met1 to met4 over 97% or more of their area, so a
# wire from one side of a bank row to the other runs through a 60 um gap
# between banks or through the west corridor, mostly on met2, for at least
# the 416.5 um of the row's height. In route-6 the signed-off slew at ss
# broke 0.5 ns on 20 such nets: one buffer at the mouth of a gap drove 440
# to 770 um of met1 and met2 (net42189: 314 um of met1 and 499 um of met2,
# 1.42 kOhm and 167 fF extracted at ss), where the estimates of global route
# read 0.33 to 0.45 ns. Repair cannot split these wires itself: it puts its
# buffer on the straight line across the macro, and legalization moves it
# back to the row's edge.
#
# This step runs on the clock tree database before global route. For each
# signal net whose driver lies on one side of a bank row and some of whose
# loads lie on the other, it puts a buffer in the gap or corridor that the
# shortest way round takes, at the row's mid height, and moves the far
# loads onto the buffer's output. The new net is checked again, so a wire
# that crosses both rows gets a repeater in each. Clock nets are left to the
# clock tree stage. Repair after global route sizes the new buffers.

proc row_repeaters {master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(5.0 * $dbu)}]
    set core [$block getCoreArea]
    set cell [[ord::get_db] findMaster $master]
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
            if {$dy >= $y0 && $dy <= $y1} continue
            set far {}
            set sum 0
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver || ![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] ok lx ly
                if {!$ok} { error "row_repeaters: no place for [[$iterm getInst] getName]" }
                if {($dy < $y0 && $ly > $y1) || ($dy > $y1 && $ly < $y0)} {
                    lappend far $iterm
                    incr sum $lx
                }
            }
            if {[llength $far] == 0} continue
            if {![info exists on_clock($net)]} {
                set name [string map {\\ ""} [$net getName]]
                set on_clock($net) [llength [get_pins -quiet -of_objects [get_nets $name] -filter "is_clock==1"]]
            }
            if {$on_clock($net)} break
            # The pass that the shortest way round takes
            set lx [expr {$sum / [llength $far]}]
            set best ""
            foreach pass $passes {
                lassign $pass lo hi
                set x [expr {max($lo, min($hi, ($dx + $lx) / 2 - $cell_width / 2))}]
                set cost [expr {abs($dx - $x) + abs($lx - $x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x] }
            }
            set x [lindex $best 1]
            set y [expr {($y0 + $y1) / 2}]
            # The repeater and its net
            incr count
            set inst [odb::dbInst_create $block $cell row_repeater_$count]
            set out [odb::dbNet_create $block row_repeater_$count]
            $out setSigType SIGNAL
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            foreach iterm $far {
                $iterm disconnect
                $iterm connect $out
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend work $out
            # The rest of the net may still cross the other row
            lappend work $net
            break
        }
    }
    return $count
}
