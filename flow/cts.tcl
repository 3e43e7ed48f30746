# Mudgee-ROB clock trees

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/4_place.odb
read_constraints
set_routing
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow ss_100C_1v60
set fast ff_n40C_1v95
set started [clock seconds]

# Convert between microns and database units
proc um {value} {
    return [expr {$value / double($::dbu)}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Name a pin as the timer does
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Find the centre of an instance
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a point out of any macro, with a 10 um halo
proc clear_of_macros {x y} {
    set halo [dbu 10]
    foreach macro $::macros {
        set box [$macro getBBox]
        set left [expr {[$box xMin] - $halo}]
        set right [expr {[$box xMax] + $halo}]
        set bottom [expr {[$box yMin] - $halo}]
        set top [expr {[$box yMax] + $halo}]
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] -> x y
    }
    return [list $x $y]
}

# Place a new cell centred near a point
proc place_cell {name master x y} {
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $master $name]
    lassign [clear_of_macros $x $y] x y
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Make a clock net
proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Add a clock buffer from one net to a new one
proc trunk_buffer {name x y input} {
    set inst [place_cell ${name}_buffer sky130_fd_sc_hd__clkbuf_16 $x $y]
    set output [clock_net $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Clock arrival of a rising edge at a pin, in ns
# The tag names the corner and the clock, and only clock paths count.
proc clock_arrival {iterm scene side} {
    set pin [get_pins [pin_name $iterm]]
    get_property $pin arrival_${side}_rise
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner] && $corner eq $scene} {
                set time [expr {[$path arrival] * 1e9}]
                set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
            }
        }
        $paths finish
    }
    if {$found eq ""} { error "cts: no clock arrival at [pin_name $iterm] in $scene" }
    return $found
}

# Tell the tree's cells from its sinks
proc is_tree_cell {inst} {
    return [string match sky130_fd_sc_hd__*buf* [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
    return [string match sky130_fd_sc_hd__*lclkp* [[$inst getMaster] getName]]
}

# Find the net an instance drives
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Collect the sinks below a clock net
# With gated set, the registers behind a clock gate stand in for the gate.
# The tree builder's dummy loads are no sinks.
proc sinks_below {net {gated 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_tree_cell $inst]} {
            set output [output_net $inst]
            if {$output ne "NULL"} { lappend found {*}[sinks_below $output $gated] }
        } elseif {[is_clock_gate $inst] && $gated} {
            lappend found {*}[sinks_below [[$inst findITerm GCLK] getNet] $gated]
        } elseif {[is_clock_gate $inst] || [$master isSequential] || [$master isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# Mean clock arrival of a list of pins
proc mean_arrival {iterms scene} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [clock_arrival $iterm $scene max]}] }
    return [expr {$total / [llength $iterms]}]
}

# Nets above a clock net, nearest first, up to the trunk's root
proc nets_above {net} {
    set found {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        if {[$net getFirstOutput] eq "NULL"} break
        lappend found $net
    }
    return $found
}

# Keep the nets whose driver lies within 400 um of a point
# A load hung on a trunk net far from its driver adds a long branch to it
# and slows every tap below, so only nearby nets may take one.
proc nets_near {nets x y} {
    set reach [dbu 400]
    set found {}
    foreach net $nets {
        lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} { lappend found $net }
    }
    return $found
}

# Leave out the clock gates of a list of sinks
proc without_gates {iterms} {
    set found {}
    foreach iterm $iterms {
        if {![is_clock_gate [$iterm getInst]]} { lappend found $iterm }
    }
    return $found
}

# Estimate the wires of an instance's nets
# A swap drops the estimates of the nets on the cell, so these two are
# estimated again rather than the whole design.
proc estimate_cell_nets {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [pin_name $iterm]]]
    }
}

# Put a cell of the best delay between a net and one pin
# Each candidate cell is tried in place on each of the given nets, and
# score names a proc that rates the arrivals at the pin (lower is better).
set delay_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_1}
set strong_cells {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkdlybuf4s15_1}
proc delay_pin {iterm nets name score {cells ""}} {
    if {$cells eq ""} { set cells $::delay_cells }
    set box [$iterm getBBox]
    set inst [place_cell ${name}_cell [lindex $cells 0] [$box xCenter] [$box yCenter]]
    set input [$inst findITerm A]
    set output [clock_net $name]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    [$inst findITerm X] connect $output
    $iterm connect $output
    set best ""
    foreach net $nets {
        try_input $input $net
        foreach master $cells {
            $inst swapMaster [[ord::get_db] findMaster $master]
            estimate_cell_nets $inst
            set rating [$score $iterm]
            puts [format "cts:   %-34s %-32s from %s rating %.3f" $name $master [string map {\\ ""} [$net getName]] $rating]
            if {$best eq "" || $rating < [lindex $best 0]} { set best [list $rating $master $net] }
        }
    }
    lassign $best rating master net
    try_input $input $net
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_cell_nets $inst
    puts [format "cts:   %-34s %s chosen, rating %.3f" $name $master [$score $iterm]]
    return [list $master $net]
}

# Move a cell's input to another net
# The net it leaves is estimated again without the cell.
proc try_input {input net} {
    set previous [$input getNet]
    if {$previous eq $net} return
    if {$previous ne "NULL"} {
        $input disconnect
        est::estimate_parasitic_net [get_nets -of_objects [get_pins [pin_name [$previous getFirstOutput]]]]
    }
    $input connect $net
}

# Macros and the bank rows
set macros {}
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} { lappend banks $inst }
}
set bank_low [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
set bank_high [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
set south_row {}
set north_row {}
foreach bank $banks {
    if {[lindex [centre $bank] 1] < ($bank_low + $bank_high) / 2} { lappend south_row $bank } else { lappend north_row $bank }
}
set south_row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $south_row]
set channel_low [tcl::mathfunc::max {*}[lmap bank $south_row {[$bank getBBox] yMax}]]
set channel_high [tcl::mathfunc::min {*}[lmap bank $north_row {[$bank getBBox] yMin}]]
set channel_y [expr {($channel_low + $channel_high) / 2}]
puts "cts: [llength $macros] macros, channel from [um $channel_low] to [um $channel_high] um"

# Take the macros' clock pins off the net
# The tree builder would put them on a tree of their own at an unplanned
# offset, so they are hung on the finished tree as scheduled groups.
set clk_core [$block findNet clk_core]
set macro_pins {}
foreach iterm [$clk_core getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "cts: [llength $macro_pins] macro clock pins taken off clk_core"

# Trunk from the port to the read channel
# It rises through the gap between bank columns that lies nearest the port.
# Two hubs there split the channel, so that no trunk net carries more than
# about 2 mm of wire and every tap is three buffers from the port.
set port [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set core [$block getCoreArea]
set south_top [tcl::mathfunc::min {*}[lmap bank $south_row {[$bank getBBox] yMin}]]
set gaps {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
    set gap [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    lappend gaps [list [expr {abs($gap - $port_x)}] $gap]
}
set riser_x [lindex [lsort -integer -index 0 $gaps] 0 1]
set sinks [$clk_core getITerms]
set north [trunk_buffer clk_core_trunk_north $port_x [expr {[$core yMin] + [dbu 15]}] $clk_core]
set channel_west [trunk_buffer clk_core_trunk_channel_west [expr {$riser_x - [dbu 10]}] $channel_y $north]
set channel_east [trunk_buffer clk_core_trunk_channel_east [expr {$riser_x + [dbu 10]}] $channel_y $north]

# Channel taps, one per bank column
set taps {}
set tap_centres {}
set index 0
foreach bank $south_row {
    set column_x [lindex [centre $bank] 0]
    set hub [expr {$column_x < $riser_x ? $channel_west : $channel_east}]
    lappend taps [trunk_buffer clk_core_tap_channel_$index $column_x $channel_y $hub]
    incr index
}

# Branches to the south region
# The logic there is far from uniform, so a few rounds of k-means over the
# register positions divide it among twelve taps.
set south_points {}
foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    if {$y < $south_top} { lappend south_points [list $x $y] }
}
set south_width [expr {[$core xMax] - [$core xMin]}]
set south_height [expr {$south_top - [$core yMin]}]
set centres {}
foreach column {1 3 5 7 9 11} {
    foreach row {1 3} {
        lappend centres [list [expr {[$core xMin] + $south_width * $column / 12}] [expr {[$core yMin] + $south_height * $row / 4}]]
    }
}
for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat [llength $centres] {0 0 0}]
    foreach point $south_points {
        lassign $point x y
        set nearest 0
        set distance ""
        foreach centre $centres k [lsearch -all $centres *] {
            set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$distance eq "" || $d < $distance} { set distance $d; set nearest $k }
        }
        lassign [lindex $sums $nearest] sum_x sum_y count
        lset sums $nearest [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    }
    set centres [lmap centre $centres sum $sums {
        lassign $sum sum_x sum_y count
        expr {$count ? [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] : $centre}
    }]
}

# Drive each south tap from the port
# The tree builder moves each tap to the middle of its sinks, so every tap
# gets a branch buffer of its own at the port to drive the long net to it.
set index 0
foreach centre [lsort -integer -index 0 $centres] {
    set branch [trunk_buffer clk_core_trunk_south_$index $port_x [expr {[$core yMin] + [dbu 15]}] $clk_core]
    set tap [trunk_buffer clk_core_tap_south_$index {*}$centre $branch]
    lappend taps $tap
    dict set tap_centres $tap $centre
    incr index
}

# Park the clock gates
# A gate waits on a net of its own, so that the tree builder sees registers
# alone, and is hung at its place after the tree. The net then drives the
# feeders of the gates that find no early net nearby.
set parking [trunk_buffer clk_core_gate_parking $port_x [expr {[$core yMin] + [dbu 15]}] $clk_core]

# Move every sink to its nearest tap
# Sinks north of the south row take a channel tap, the rest the south tap
# of the nearest cluster.
set moved 0
foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    set nearest {}
    foreach tap $taps {
        if {($y < $south_top) != [string match *south* [$tap getName]]} continue
        if {[dict exists $tap_centres $tap]} {
            lassign [dict get $tap_centres $tap] tap_x tap_y
        } else {
            lassign [centre [[$tap getFirstOutput] getInst]] tap_x tap_y
        }
        lappend nearest [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $tap]
    }
    set tap [lindex [lsort -integer -index 0 $nearest] 0 1]
    if {[is_clock_gate [$iterm getInst]]} { set tap $parking }
    $iterm disconnect
    $iterm connect $tap
    incr moved
}
puts "cts: [llength $taps] taps, $moved sinks moved onto them"
foreach tap $taps { puts [format "cts:   %-26s %4d sinks" [$tap getName] [llength [$tap getITerms]]] }

# Gated clock nets
# The tree builder builds below a clock gate only for a net it is given.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend gated_nets [$gated getName] }
}

# Build the trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join [concat [lmap tap $taps {$tap getName}] $gated_nets {clk_stor clk_dac clk_reg}]] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built after [expr {[clock seconds] - $started}] s"

# Balance the taps
# Each tap's tree has its own depth, so an early tap gets a delay cell at
# its input to meet the latest tap's mean register arrival at ss.
set tap_means {}
foreach tap $taps {
    set registers [without_gates [sinks_below $tap]]
    if {![llength $registers]} continue
    dict set tap_means $tap [mean_arrival $registers $slow]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
proc tap_rating {iterm} {
    global slow tap_target
    set output [[$iterm getInst] findITerm X]
    return [expr {abs([clock_arrival $output $slow max] - $tap_target)}]
}
dict for {tap mean} $tap_means {
    set shortfall [expr {$latest - $mean}]
    puts [format "cts: %-26s mean arrival %.3f ns at ss, %.3f early" [$tap getName] $mean $shortfall]
    if {$shortfall < 0.06} continue
    set tap_buffer [[$tap getFirstOutput] getInst]
    set tap_input [$tap_buffer findITerm A]
    set tap_target [expr {[clock_arrival [$tap_buffer findITerm X] $slow max] + $shortfall}]
    delay_pin $tap_input [list [$tap_input getNet]] [$tap getName]_delay tap_rating
}

# Ordinary registers of clk_core
set ordinary {}
foreach tap $taps {
    lappend ordinary {*}[without_gates [sinks_below $tap]]
}
set mean_slow [mean_arrival $ordinary $slow]
puts [format "cts: %d ungated registers, mean arrival %.3f ns at ss" [llength $ordinary] $mean_slow]

# Registers that take a macro's read data
# They are found from the data pins of each port, through any buffers.
proc read_registers {macro port} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![string match dout${port}* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set inst [$load getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                } elseif {[string match sky130_fd_sc_hd__*buf* [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] { if {[$output isOutputSignal]} { lappend nets [$output getNet] } }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Capture registers of every macro port
set capture_registers {}
foreach macro $macros {
    foreach port {0 1} {
        foreach inst [read_registers $macro $port] { dict set capture_registers [$inst getName] 1 }
    }
}

# Find the ordinary register nearest a point
proc nearest_register {x y} {
    set best {}
    foreach register $::ordinary {
        lassign [centre [$register getInst]] register_x register_y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $register] }
    }
    return [lindex $best 1]
}

# Hang each clock gate so that its registers meet the mean
# The gate and the tree below it delay its registers, so its clock input
# goes on the latest nearby net above its nearest ordinary register that
# is not later than that allows, and a delay cell makes up the rest. A gate
# with no such net gets a feeder of its own at the port, driven from the
# parking net, since a gate on a shared trunk net slows every tap below
# it. Capture
# registers aim 0.1 ns early, which leaves their bank's read clock room
# at the fast corner.
set capture_lead 0.1
set gate_targets {}
set gate_depths {}
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} continue
    set gated [sinks_below [[$gate findITerm GCLK] getNet]]
    set depth [expr {[mean_arrival $gated $slow] - [clock_arrival [$gate findITerm CLK] $slow max]}]
    set wanted [expr {$mean_slow - $depth}]
    foreach register $gated {
        if {[dict exists $capture_registers [[$register getInst] getName]]} {
            set wanted [expr {$wanted - $capture_lead}]
            break
        }
    }
    dict set gate_targets $gate $wanted
    dict set gate_depths $gate $depth
}
set feeders 0
dict for {gate wanted} $gate_targets {
    set iterm [$gate findITerm CLK]
    set depth [dict get $gate_depths $gate]
    set leaf [[nearest_register {*}[centre $gate]] getNet]
    set best {}
    foreach net [concat [list $leaf] [nets_near [nets_above $leaf] {*}[centre $gate]]] {
        set arrival [clock_arrival [$net getFirstOutput] $slow max]
        if {$arrival <= $wanted + 0.03 && (![llength $best] || $arrival > [lindex $best 0])} { set best [list $arrival $net] }
    }
    if {[llength $best]} {
        lassign $best arrival net
    } else {
        set net [trunk_buffer clk_core_gate_feeder_$feeders $port_x [expr {[$core yMin] + [dbu 15]}] $parking]
        set arrival [clock_arrival [$parking getFirstOutput] $slow max]
        incr feeders
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "cts: %-40s gate and tree %.3f ns, on %s at %.3f, %.3f short" [string map {\\ ""} [$gate getName]] $depth \
        [string map {\\ ""} [$net getName]] $arrival [expr {$wanted - $arrival}]]
}
if {[llength [$parking getITerms]] == 1} {
    odb::dbInst_destroy [[$parking getFirstOutput] getInst]
    odb::dbNet_destroy $parking
}
estimate_parasitics -placement

# Delay the early gates
proc gate_rating {iterm} {
    global slow gate_target
    return [expr {abs([clock_arrival $iterm $slow max] - $gate_target)}]
}
set index 0
dict for {gate gate_target} $gate_targets {
    set iterm [$gate findITerm CLK]
    if {$gate_target - [clock_arrival $iterm $slow max] < 0.06} continue
    delay_pin $iterm [list [$iterm getNet]] clk_core_gate_delay_$index gate_rating [concat $strong_cells [lrange $delay_cells 1 end]]
    incr index
}
estimate_parasitics -placement

# Means of the ordinary registers at both corners
set registers {}
foreach tap $taps { lappend registers {*}[sinks_below $tap 1] }
set registers [without_gates $registers]
set mean_slow [mean_arrival $registers $slow]
set mean_fast [mean_arrival $registers $fast]
puts [format "cts: %d clk_core registers, mean arrival %.3f ns at ss and %.3f ns at ff" [llength $registers] $mean_slow $mean_fast]

# Read the skew schedule
set schedule {}
set table [open $::env(PROJECT_ROOT)/constraints/skew_schedule.tsv]
gets $table
while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line \t] group query offset reason
    foreach pin [get_pins $query] { dict set schedule [get_full_name $pin] $offset }
}
close $table

# Rate a read clock against its schedule and its capture registers
# Both corners count, and a capture margin under 20 ps rules a cell out.
proc read_rating {iterm} {
    global slow fast mean_slow mean_fast offset capture_clocks
    set rating 0.0
    foreach scene [list $slow $fast] mean [list $mean_slow $mean_fast] {
        set arrival [clock_arrival $iterm $scene min]
        set rating [expr {max($rating, abs($arrival - $mean - $offset))}]
        set latest [tcl::mathfunc::max {*}[lmap clock $capture_clocks {clock_arrival $clock $scene max}]]
        if {$arrival - $latest - 0.05 < 0.02} { set rating [expr {$rating + 10.0}] }
    }
    return $rating
}

# Rate a write clock against its schedule at both corners
proc write_rating {iterm} {
    global slow fast mean_slow mean_fast offset
    set rating 0.0
    foreach scene [list $slow $fast] mean [list $mean_slow $mean_fast] {
        set rating [expr {max($rating, abs([clock_arrival $iterm $scene max] - $mean - $offset))}]
    }
    return $rating
}

# Hang the macros' clock pins
# Each pin gets a cell of its own, from the nearby net above its nearest
# ordinary register, and of the strength, that best meet the pin's offset
# at both corners. A read clock is rated against its capture registers too.
foreach iterm $macro_pins {
    set name [pin_name $iterm]
    if {![dict exists $schedule $name]} { error "cts: $name is in no group of the skew schedule" }
    set offset [dict get $schedule $name]
    set macro [$iterm getInst]
    set port [string range [[$iterm getMTerm] getName] 3 end]
    set box [$iterm getBBox]
    set leaf [[nearest_register [$box xCenter] [$box yCenter]] getNet]
    set sources [concat [list $leaf] [nets_near [nets_above $leaf] [$box xCenter] [$box yCenter]]]
    set label [string map {\\ "" / _ . _ [ "" ] ""} [$macro getName]]_clk$port
    set captures [read_registers $macro $port]
    if {[llength $captures]} {
        set capture_clocks [lmap inst $captures {$inst findITerm CLK}]
        lassign [delay_pin $iterm $sources clk_core_${label}_delay read_rating [concat $strong_cells [lrange $delay_cells 1 end]]] master source
        puts "cts: $name reads into [llength $captures] registers, hung on [string map {\\ ""} [$source getName]] through $master"
    } else {
        lassign [delay_pin $iterm $sources clk_core_${label}_buffer write_rating $strong_cells] master source
        puts "cts: $name hung on [string map {\\ ""} [$source getName]] through $master"
    }
}
estimate_parasitics -placement

# Show the groups as built
foreach iterm $macro_pins {
    set name [pin_name $iterm]
    puts [format "cts: %-40s scheduled %+.2f, built %+.3f at ss and %+.3f at ff" $name [dict get $schedule $name] \
        [expr {[clock_arrival $iterm $slow max] - $mean_slow}] [expr {[clock_arrival $iterm $fast max] - $mean_fast}]]
}
global_connect
puts "cts: clock structure done after [expr {[clock seconds] - $started}] s"

# Constraints with the tree
# The port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair setup, then hold, at the slow and fast corners together
# The 50 ps hold margin covers the gap between placement estimates and
# extracted parasitics.
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.05
global_connect
puts "cts: repair done after [expr {[clock seconds] - $started}] s"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
save_stage 5_cts

# Report functional timing
source $::env(PROJECT_ROOT)/flow/report_paths.tcl
set reports $::env(FLOW_BUILD)/reports
report_checks -path_delay min -scenes $fast -group_path_count 20 -fields {slew cap} -digits 3 > $reports/hold_paths_ff.txt
foreach scene [list $slow $fast] {
    report_clock_latency -scenes $scene -digits 3 > $reports/clock_latency_$scene.txt
}
set figures [open $reports/figures.txt a]
puts $figures "cts_runtime_s [expr {[clock seconds] - $started}]"
close $figures

# Report shift mode in a session of its own
# The port budgets now carry reference pins, which the timer can neither
# replace nor remove, so the shift constraints need a fresh session.
set shift_script "
    source $::env(PROJECT_ROOT)/flow/load.tcl
    read_db $::env(FLOW_BUILD)/5_cts.odb
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
    report_checks -path_delay max -scenes $slow -group_path_count 20 -digits 3 > $reports/shift_setup_ss.txt
    report_checks -path_delay min -scenes $fast -group_path_count 20 -digits 3 > $reports/shift_hold_ff.txt
    set figures \[open $reports/figures.txt a\]
    puts \$figures \"shift_setup_wns_ss \[format %.3f \[sta::worst_slack -max -corner $slow\]\]\"
    puts \$figures \"shift_setup_tns_ss \[format %.3f \[sta::total_negative_slack -max -corner $slow\]\]\"
    puts \$figures \"shift_hold_wns_ff \[format %.3f \[sta::worst_slack -min -corner $fast\]\]\"
    close \$figures
    exit
"
puts "cts: shift mode reports"
exec openroad -no_init -threads 4 << $shift_script >@ stdout 2>@ stderr
puts [read [open $reports/figures.txt]]
puts "cts: done after [expr {[clock seconds] - $started}] s"
