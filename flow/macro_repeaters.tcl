# Mudgee-ROB repeaters beside a macro, for the ECO on the routed design
#
# A routed wire whose driver and load lie on opposite sides of a macro runs
# round it, since the macros obstruct met1 to met4, and repair on the
# routed database puts its buffer on the straight line over the macro,
# where legalization moves it back to the macro's edge. In route-8 the one
# pin over the slew limit at ss was such a load: clkbuf_8 wire42155 north
# of the descriptor macro drove buf_4 place29344 south of it, 413 um lower
# and inside its x span, through 159 fF of wire round the macro (0.51 ns).
#
# For each load pin that the extracted timing holds over the slew limit,
# the step looks for a macro that its driver and it straddle, with the
# other coordinate of both inside the macro's span. It puts a repeater
# beside the macro on the side that the shorter way round takes, at the
# point that halves that way, and moves the slow loads of the net that
# straddle the same macro onto it. The repair that follows sizes it.

# Load pins that a slew report holds over the limit
# Each is the input pin of a cell that is no diode, on a signal net that
# carries no clock, with a driver that is no macro and whose name does not
# match skip. Each comes as its timing pin, database pin, net and driver,
# in the order of the pins' names.
proc slow_loads {report caller {skip ""}} {
    set file [open $report]
    set text [read $file]
    close $file
    set loads {}
    foreach name [lsort -unique [regexp -all -inline -line {^\S+(?=[ \t].*\(VIOLATED\))} $text]] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match *diode* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm eq "NULL"} { error "$caller: no database pin for $name" }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        if {$skip ne "" && [string match $skip [[$driver getInst] getName]]} continue
        if {[llength [get_pins -quiet -of_objects [get_nets [string map {\\ ""} [$net getName]]] -filter "is_clock==1"]] > 0} continue
        lappend loads [list $pin $iterm $net $driver]
    }
    return $loads
}

proc macro_repeaters {master report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(2.0 * $dbu)}]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "macro_repeaters: no master $master" }
    set width [$cell getWidth]
    set height [$cell getHeight]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    if {[llength $macros] == 0} { error "macro_repeaters: no macro in the design" }
    # Group the slow loads by net and by the way round a macro
    set groups {}
    foreach load [slow_loads $report macro_repeaters] {
        lassign $load pin iterm net driver
        lassign [$driver getAvgXY] ok dx dy
        lassign [$iterm getAvgXY] ok lx ly
        foreach box $macros {
            set x0 [expr {[$box xMin] - $halo}]
            set x1 [expr {[$box xMax] + $halo}]
            set y0 [expr {[$box yMin] - $halo}]
            set y1 [expr {[$box yMax] + $halo}]
            set across_y [expr {min($dy, $ly) < $y0 && max($dy, $ly) > $y1
                && $dx > $x0 && $dx < $x1 && $lx > $x0 && $lx < $x1}]
            set across_x [expr {min($dx, $lx) < $x0 && max($dx, $lx) > $x1
                && $dy > $y0 && $dy < $y1 && $ly > $y0 && $ly < $y1}]
            if {!$across_y && !$across_x} continue
            if {$across_y} {
                # Round the west or the east side, whichever is shorter
                set west [expr {($dx - $x0) + ($lx - $x0)}]
                set east [expr {($x1 - $dx) + ($x1 - $lx)}]
                set x [expr {$west <= $east ? $x0 - $width : $x1}]
                set side [expr {abs($dx - $x)}]
                set total [expr {$side + abs($dy - $ly) + abs($lx - $x)}]
                set run [expr {max(0, min(abs($dy - $ly), $total / 2 - $side))}]
                set y [expr {$dy > $ly ? $dy - $run : $dy + $run}]
                set key [list [$net getName] $x [expr {$west <= $east}] $box]
            } else {
                set south [expr {($dy - $y0) + ($ly - $y0)}]
                set north [expr {($y1 - $dy) + ($y1 - $ly)}]
                set y [expr {$south <= $north ? $y0 - $height : $y1}]
                set side [expr {abs($dy - $y)}]
                set total [expr {$side + abs($dx - $lx) + abs($ly - $y)}]
                set run [expr {max(0, min(abs($dx - $lx), $total / 2 - $side))}]
                set x [expr {$dx > $lx ? $dx - $run : $dx + $run}]
                set key [list [$net getName] $y [expr {$south <= $north}] $box]
            }
            dict lappend groups $key [list $pin $x $y $driver]
            break
        }
    }
    # One repeater for each net and way round
    set count 0
    dict for {key members} $groups {
        set loads [lmap member $members { lindex $member 0 }]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / double([llength $members]))}]
        set driver [lindex $members 0 3]
        set options [list -load_pins $loads -buffer_cell $master -buffer_name eco_repeater \
            -net_name eco_repeater_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        if {[llength $loads] > 1} {
            lappend options -net [get_nets -of_objects [get_pins [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
        }
        set buffer [insert_buffer {*}$options]
        set inst [sta::sta_to_db_inst $buffer]
        puts "macro_repeaters: [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) for [llength $loads] loads of [lindex $key 0]"
        incr count
    }
    return $count
}

# Repeaters midway along slow wires that a round left
# Repair sizes and buffers a net by its Steiner estimate, which misses the
# routed way round a macro corner. In route-11 the descriptor macro's
# addr1[6], driven by the largest scan flop east of the macro over 226 um
# of wire round its south-east corner, stayed at 0.52 ns through both
# rounds. For each load pin over the limit whose driver is no repeater of
# this session, the step takes the L-shaped way from the driver whose
# midpoint lies outside every macro, and puts a repeater there for the
# slow loads of that net.
proc path_repeaters {master report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(2.0 * $dbu)}]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "path_repeaters: no master $master" }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo - [$cell getWidth]}] [expr {[$box yMin] - $halo - [$cell getHeight]}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }

    # Group the slow loads by net, leaving out those that a repeater of
    # this session drives
    set groups {}
    foreach load [slow_loads $report path_repeaters eco_*repeater*] {
        lassign $load pin iterm net driver
        dict lappend groups [$net getName] [list $pin $iterm $driver]
    }

    # One repeater for each net, midway along the way that avoids the macros
    set count 0
    dict for {name members} $groups {
        lassign [lindex $members 0] pin iterm driver
        lassign [$driver getAvgXY] ok dx dy
        lassign [$iterm getAvgXY] ok lx ly
        set half [expr {(abs($dx - $lx) + abs($dy - $ly)) / 2.0}]
        set spot ""
        foreach first {y x} {
            if {$first eq "y"} {
                set run [expr {min($half, abs($dy - $ly))}]
                set x [expr {$dx + ($lx > $dx ? 1 : -1) * ($half - $run)}]
                set y [expr {$dy + ($ly > $dy ? 1 : -1) * $run}]
            } else {
                set run [expr {min($half, abs($dx - $lx))}]
                set x [expr {$dx + ($lx > $dx ? 1 : -1) * $run}]
                set y [expr {$dy + ($ly > $dy ? 1 : -1) * ($half - $run)}]
            }
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set inside 1 }
            }
            if {!$inside} {
                set spot [list $x $y]
                break
            }
        }
        if {$spot eq ""} {
            puts "path_repeaters: no spot outside the macros for $name"
            continue
        }
        lassign $spot x y
        set loads [lmap member $members { lindex $member 0 }]
        set options [list -load_pins $loads -buffer_cell $master -buffer_name eco_path_repeater \
            -net_name eco_path_repeater_net -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        if {[llength $loads] > 1} {
            lappend options -net [get_nets -of_objects [get_pins [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
        }
        set buffer [insert_buffer {*}$options]
        set inst [sta::sta_to_db_inst $buffer]
        puts "path_repeaters: [$inst getName] at ([expr {$x / $dbu}], [expr {$y / $dbu}]) for [llength $loads] loads of $name"
        incr count
    }
    return $count
}

# Macro outputs loaded near their capacitance limit
# The limit is the macro view's max_capacitance for the pin's bus, and the
# load is the net's extracted capacitance with every pin on it, diodes
# included. In route-12 sign-off read 27.66 fF at the descriptor's
# dout1[9] against 27.56 fF, while the ECO's own extraction and timer left
# the pin under the limit, so the step takes every output above a share of
# the limit. Each comes as its database pin, net, load and limit in farads.
proc macro_output_limits {master} {
    set file [open $::env(MACRO_VIEWS)/$master.lib]
    set limits {}
    set group ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*"?([^)"\s]+)"?\s*\)} $line -> name]} {
            set group $name
        }
        if {$group ne "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
            dict set limits $group [expr {$value * 1e-12}]
        }
    }
    close $file
    return $limits
}

proc loaded_macro_outputs {scene share} {
    set found {}
    set limits {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        if {![dict exists $limits [$master getName]]} {
            dict set limits [$master getName] [macro_output_limits [$master getName]]
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} continue
            regsub {\[\d+\]$} [[$iterm getMTerm] getName] "" bus
            if {![dict exists $limits [$master getName] $bus]} continue
            set limit [dict get $limits [$master getName] $bus]
            set load [[get_nets [string map {\\ ""} [$net getName]]] capacitance $scene max]
            if {$load > $share * $limit} {
                lappend found [list $iterm $net $load $limit]
            }
        }
    }
    return $found
}

# Buffers beside loaded macro outputs
# A buffer just outside the macro edge nearest the pin takes every load of
# the net, so that the macro drives a short stub. The repair that follows
# sizes it.
proc output_buffers {master scene share} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {round(2.0 * $dbu)}]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "output_buffers: no master $master" }
    set count 0
    foreach found [loaded_macro_outputs $scene $share] {
        lassign $found iterm net load limit
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] ok x y
        set sides [list \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $halo - [$cell getHeight]}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $halo}]] \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $halo - [$cell getWidth]}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $halo}] $y]]
        set nearest [lindex [lsort -real -stride 2 -index 0 $sides] 1]
        lassign $nearest bx by
        set loads [get_pins -of_objects [get_nets [string map {\\ ""} [$net getName]]] -filter "direction == input"]
        set options [list -load_pins $loads -buffer_cell $master -buffer_name eco_output_buffer \
            -net_name eco_output_net -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]]
        if {[llength $loads] > 1} {
            lappend options -net [get_nets [string map {\\ ""} [$net getName]]]
        }
        set buffer [insert_buffer {*}$options]
        set inst [sta::sta_to_db_inst $buffer]
        puts [format "output_buffers: %s at (%.2f, %.2f) for %s, %.2f of %.2f fF" [$inst getName] \
            [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] \
            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$load * 1e15}] [expr {$limit * 1e15}]]
        incr count
    }
    return $count
}
