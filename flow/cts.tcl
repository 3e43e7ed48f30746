# Mudgee-ROB clock trees

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/4_place.odb

# Price clock wires as routed met3 and met4
# The corner models of read_constraints take the mean routed clock net,
# whose resistance per micron is set by the via stacks of short leaf nets.
# With them route-1's clock arrivals came 0.29 ns late at ss against
# extraction, and up to 1.5 ns late on long branches. The met3 and met4
# values met the extracted mean within 2 ps at ss and ff, and the skew
# check uses the same ones.
proc price_clock_wires {} {
    foreach {corner resistance capacitance} {
        ss_100C_1v60 1.86e-4 1.752e-4
        ff_n40C_1v95 1.41e-4 1.460e-4
    } {
        set_wire_rc -clock -corner $corner -resistance $resistance -capacitance $capacitance
    }
}
read_constraints
price_clock_wires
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

# Move a cell to be centred near a point
proc move_cell {inst x y} {
    set master [$inst getMaster]
    lassign [clear_of_macros $x $y] x y
    set core [$::block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
}

# Place a new cell centred near a point
proc place_cell {name master x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    move_cell $inst $x $y
    return $inst
}

# Make a clock net
proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Add a clock buffer or inverter from one net to a new one
proc trunk_buffer {name x y input {master sky130_fd_sc_hd__clkbuf_16}} {
    set inst [place_cell ${name}_buffer $master $x $y]
    set output [clock_net $name]
    [$inst findITerm A] connect $input
    [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]] connect $output
    lappend ::trunk_nets $output
    return $output
}

# Tell a true clock net from an inverted one
# The inverters between the net and the port are counted, and only true
# nets may take a sink.
proc is_true {net} {
    set true 1
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *clkinv* [[$inst getMaster] getName]]} { set true [expr {!$true}] }
        set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return $true
}

# Clock arrival of a rising edge at a pin, in ns
# The tag names the corner and the clock, and only clock paths count.
proc clock_arrival {iterm scene side {edges {\^}}} {
    set pin [get_pins [pin_name $iterm]]
    get_property $pin arrival_${side}_rise
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp "^\\S+ (\\S+) \\S+ \\S+ \[$edges\] \\(clock prop\\)" [$path tag] -> corner] && $corner eq $scene} {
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
    return [string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]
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
# The late arrival serves to balance, and the nominal one, midway between
# early and late as the skew check takes it, to measure offsets.
proc mean_arrival {iterms scene {side max}} {
    set total 0.0
    foreach iterm $iterms { set total [expr {$total + [clock_arrival $iterm $scene $side]}] }
    return [expr {$total / [llength $iterms]}]
}
proc nominal_arrival {iterm scene} {
    return [expr {([clock_arrival $iterm $scene min] + [clock_arrival $iterm $scene max]) / 2.0}]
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

# Take a cell out from before a pin again
proc remove_stage {pin net} {
    set inst [[[$pin getNet] getFirstOutput] getInst]
    set stage_net [$pin getNet]
    $pin disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $stage_net
    $pin connect $net
    estimate_cell_nets [$pin getInst]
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

# Order instances by name
# A handle's text is the object's address with its low byte first, so a
# sort of handles changes from run to run with the address layout. It set
# the order of bank 2's capture gates on their tap in route-8 and route-10.
proc by_name {insts} {
    set named {}
    foreach inst $insts { dict set named [$inst getName] $inst }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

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
    return [by_name $found]
}

# Registers that drive a macro's write port, through any buffers
proc write_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![regexp {^(din0|addr0|wmask0|csb0|web0)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set step 0} {$step < 8} {incr step} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found $inst
                break
            }
            if {![string match sky130_fd_sc_hd__*buf* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
    }
    return [by_name $found]
}

# Split a set of clock pins into local clusters
# Each cut halves the set across its longer side, until a cluster holds at
# most cluster_size pins within cluster_span. Clusters of 24 registers
# within 180 um keep each gate's leaf buffer under the 150 ps clock slew
# limit at tt, where 32 within 250 um reached 199 ps.
set cluster_size 24
set cluster_span [dbu 180]
proc split_cluster {iterms} {
    set points [lmap iterm $iterms {concat [centre [$iterm getInst]] [list $iterm]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $::cluster_size && max($width, $height) <= $::cluster_span} { return [list $iterms] }
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
    set second [lmap point [lrange $points $half end] {lindex $point 2}]
    return [concat [split_cluster $first] [split_cluster $second]]
}

# Centre of a set of pins
proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Drive a cluster of clock pins from a new clkbuf_16 at its centre
# The new net and the buffer are made in that order, as at every leaf, so
# that a tree built from the same placement gives the same names and handles.
proc leaf_buffer {net_name buffer_name cluster input} {
    set leaf_net [clock_net $net_name]
    set leaf [place_cell $buffer_name sky130_fd_sc_hd__clkbuf_16 {*}[centroid $cluster]]
    foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $input
    [$leaf findITerm X] connect $leaf_net
    return $leaf
}

# Width plus height of the box around a set of pins
proc cluster_spread {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set small_spread [dbu 120]
set direct_clusters 0

# Clone the clock gates, one for each local cluster of registers
# A clone copies every connection but its clock pins, and each gate is
# placed at the centre of its own cluster.
set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [[$inst findITerm CLK] getNet] eq $clk_core} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend registers $iterm }
    }
    set clusters [split_cluster $registers]
    set index 0
    foreach cluster $clusters {
        if {$index == 0} {
            set clone $gate
            set net $gated
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin in {CLK GCLK} || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
                [$clone findITerm $pin] connect [$iterm getNet]
            }
            [$clone findITerm CLK] connect $clk_core
            set net [clock_net [$gated getName]_$index]
            [$clone findITerm GCLK] connect $net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        move_cell $clone {*}[centroid $cluster]

        # Drive the cluster from one clkbuf_16 beside its gate
        # A gate is too weak for more than three registers (five reached a
        # slew of 159 ps at tt), and the tree builder's two levels below it
        # made the gated trees about 0.3 ns deeper than one buffer. It is
        # also too weak for registers far apart: two 240 um apart, with two
        # antenna diodes on the net, reached 150.58 ps at tt in route-5.
        if {[llength $cluster] <= 3 && [cluster_spread $cluster] <= $small_spread} {
            incr index
            incr direct_clusters
            continue
        }
        set label [string map {\\ "" [ "" ] "" / _ . _} [$net getName]]
        leaf_buffer ${label}_leaf ${label}_leaf_buffer $cluster $net
        incr index
    }
    puts [format "cts: %-40s %4d registers, %d clusters" [string map {\\ ""} [$gate getName]] [llength $registers] [llength $clusters]]
}
puts "cts: [llength $gates] clock gates, $clones clones added, $direct_clusters clusters driven by their gate alone"

# Root buffer at the port
set port [[$block findBTerm clk_core] getBBox]
set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
set core [$block getCoreArea]
set root_point [list $port_x [expr {[$core yMin] + [dbu 5]}]]
set trunk_nets {}
set root [trunk_buffer clk_core_root {*}$root_point $clk_core]

# Park the clock gates
# Each waits on a net of its own, so that the tree builder sees registers
# alone, and is hung on its nearest tap after the tree.
set parking [trunk_buffer clk_core_parking {*}$root_point $root]
set trunk_nets [lrange $trunk_nets 0 end-1]

# Local branches of the macros
# Each macro's read registers and its clk1 share one branch, and its write
# registers and clk0 another. Where the registers sit behind clock gates,
# each gate is parked alone and hung on its nearest tap after the tree, and
# the branch of the pin is the tap nearest to it. A buffer between the tap
# and the gates made the capture registers 0.3 ns later than any other
# unit. The few ungated registers stay on the ordinary taps. A branch of
# plain registers is a tap of the trunk of its own.
set branch_points {}
set branch_loads {}
set branches {}
set capture_loads {}
foreach macro $macros {
    set label [string map {\\ "" / _ . _ [ "" ] ""} [$macro getName]]
    foreach port {1 0} kind {read write} {
        set registers [expr {$port ? [read_registers $macro 1] : [write_registers $macro]}]
        set gated_loads {}
        set plain_loads {}
        foreach register $registers {
            set clock [$register findITerm CLK]
            set driver [[$clock getNet] getFirstOutput]
            if {$driver ne "NULL" && [is_tree_cell [$driver getInst]]} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
                dict set gated_loads [[$driver getInst] getName] [[$driver getInst] findITerm CLK]
            } elseif {[$clock getNet] eq $clk_core} {
                lappend plain_loads $clock
            }
        }
        set loads [expr {[dict size $gated_loads] ? [dict values $gated_loads] : $plain_loads}]
        if {![llength $loads]} continue
        set pin [$macro findITerm clk$port]
        set box [$pin getBBox]
        lassign [centroid $loads] x y
        set count [llength $loads]
        set x [expr {($x * $count + [$box xCenter]) / ($count + 1)}]
        set y [expr {($y * $count + [$box yCenter]) / ($count + 1)}]
        foreach iterm $loads { $iterm disconnect }
        set clocks [lmap register $registers {$register findITerm CLK}]
        if {![dict size $gated_loads]} {
            lappend branch_points [list $x $y ${label}_$kind]
            dict set branch_loads ${label}_$kind [list $pin $kind $loads $clocks]
            continue
        }
        foreach iterm $loads {
            $iterm connect $parking
            if {$kind eq "read"} { dict set capture_loads $iterm 1 }
        }
        dict set branches $pin [list "" $kind $clocks]
        puts [format "cts: %-34s %2d clock gates for %d registers, parked" [pin_name $pin] [llength $loads] [llength $clocks]]
    }
}

# Park the other clock gates
foreach iterm [$clk_core getITerms] {
    if {![is_clock_gate [$iterm getInst]]} continue
    $iterm disconnect
    $iterm connect $parking
}
# Sinks left on the port net
set root_inst [[$root getFirstOutput] getInst]
set sinks {}
foreach iterm [$clk_core getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root_inst} { lappend sinks $iterm }
}

# Lay a chain of repeaters from one point to another
# The chain runs along the x leg first, then the y leg. Its first stage
# stands at most first_hop from the start, since the net there has other
# loads, and the rest are spaced evenly at most repeater_spacing apart.
# Inverters are about twice as fast as clock buffers on these nets, so the
# chain is made of them and the last stage mends the polarity.
set repeater_spacing [dbu 800]
set repeater_stretch [dbu 1200]
set repeater sky130_fd_sc_hd__clkinv_16
proc repeat_to {name net from to first_hop {end_true 0}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set length [expr {$across + abs($y1 - $y0)}]
    set first [expr {min($length, $first_hop)}]
    set rest [expr {int(ceil(double($length - $first) / $::repeater_spacing))}]

    # Mend the polarity by one stage fewer where the stages may stretch
    # A clkbuf_16 at the end, as the last resort, is about 0.1 ns slower than
    # a clkinv_16, and the stage it adds about 0.25 ns at ss.
    set ends_true [expr {[is_true $net] == (($rest + 1) % 2 == 0)}]
    if {$end_true && !$ends_true && $rest >= 2 && ($length - $first) / ($rest - 1) <= $::repeater_stretch} {
        incr rest -1
    } elseif {$end_true && !$ends_true && $rest == 1 && $length <= $::repeater_stretch} {
        set first $length
        set rest 0
    }
    set marks [list $first]
    for {set stage 1} {$stage <= $rest} {incr stage} {
        lappend marks [expr {$first + double($length - $first) * $stage / $rest}]
    }
    set count [llength $marks]
    foreach walked $marks stage [lsearch -all $marks *] {
        if {$walked <= $across} {
            set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $walked)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($walked - $across))}]
        }
        set last [expr {$stage == $count - 1}]
        set master $::repeater
        if {$last && $end_true && ![is_true $net]} { set master sky130_fd_sc_hd__clkinv_16 }
        if {$last && $end_true && [is_true $net]} { set master sky130_fd_sc_hd__clkbuf_16 }
        set net [trunk_buffer [expr {$last ? $name : "${name}_r[expr {$stage + 1}]"}] $x $y $net $master]
    }
    return $net
}

# Halve a set of points across its longer side
proc halves {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

# Distribute a net to a set of points
# The points are split into quarters, each half halved again across its own
# longer side, and a repeater chain runs to the centre of each quarter that
# lies far enough away. Each point ends in a true tap of its own. Returns
# the net at each point's key. Halves alone gave the far taps of run
# lanes2-1 eight stages after the root, 1.9 ns at ss. In quarters every part
# of several points takes a hub, however near, so that no net drives more
# than four chains; one drove ten on the global routes of run route-11 and
# broke the slew limit.
proc distribute {name net from points first_hop {ways 4}} {
    if {[llength $points] == 1} {
        lassign [lindex $points 0] x y key
        return [dict create $key [repeat_to $name $net $from [list $x $y] $first_hop 1]]
    }
    set parts [halves $points]
    if {$ways == 4} {
        set parts {}
        foreach half [halves $points] {
            if {[llength $half] > 1} { lappend parts {*}[halves $half] } else { lappend parts $half }
        }
    }
    set found {}
    foreach part $parts side [lsearch -all $parts *] {
        set centre_x [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / [llength $part]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / [llength $part]}]
        lassign $from x y
        if {[llength $part] > 1 && ($ways == 4 || abs($centre_x - $x) + abs($centre_y - $y) > $::repeater_spacing / 4)} {
            set hub [repeat_to ${name}_$side $net $from [list $centre_x $centre_y] [expr {$first_hop / 2}]]
            set found [dict merge $found [distribute ${name}_$side $hub [list $centre_x $centre_y] $part $::repeater_spacing $ways]]
        } else {
            set found [dict merge $found [distribute ${name}_$side $net $from $part [expr {$first_hop / 2}] $ways]]
        }
    }
    return $found
}

# Trunk from the port to the read channel
# It runs along the south edge to the gap between bank columns that lies
# nearest the port, and north through it to the channel. It starts from a
# root buffer of its own with its first stage up to a repeater spacing
# away. Behind the shared root, with a first stage 50 um from it, the
# channel's write gates came 0.1 ns later in run cts-4.
set south_top [tcl::mathfunc::min {*}[lmap bank $south_row {[$bank getBBox] yMin}]]
set gaps {}
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
    set gap [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    lappend gaps [list [expr {abs($gap - $port_x)}] $gap]
}
set riser_x [lindex [lsort -integer -index 0 $gaps] 0 1]
set riser_root [trunk_buffer clk_core_riser_root {*}$root_point $clk_core]
set riser [repeat_to clk_core_riser $riser_root $root_point [list $riser_x $channel_y] $repeater_spacing]

# Sinks of the south region, and the branches north and south of it
set south_sinks {}
set north_sinks {}
foreach iterm $sinks {
    if {[lindex [centre [$iterm getInst]] 1] < $south_top} { lappend south_sinks $iterm } else { lappend north_sinks $iterm }
}
set north_branches {}
set south_branches {}
foreach point $branch_points {
    if {[lindex $point 1] < $south_top} { lappend south_branches $point } else { lappend north_branches $point }
}

# Local clusters north of the south row
# Sinks there are few and spread over the channel and the north band, where
# the tree builder's leaf nets ran across several banks and broke the slew
# limit at tt. They are split into local clusters like the gated registers,
# each with a clkbuf_16 at its centre, parked with the clock gates.
set cluster_size 24
set cluster_span [dbu 180]
set index 0
foreach cluster [split_cluster $north_sinks] {
    leaf_buffer clk_core_north_$index clk_core_north_${index}_buffer $cluster $parking
    incr index
}
puts "cts: [llength $north_sinks] sinks north of the south row in $index clusters"

# Taps of the parked loads in the south region
# The clock gates there are split into local groups, and each group takes a
# tap of the south trunk at its centre. Hung on their nearest register tap
# instead, 47 Farrow gates up to 448 um away shared one tap in run lanes2-1,
# at 0.57 ns of slew with their delay cells, which made that tap's tree the
# latest unit by 0.16 ns. Parked loads north of the south row are few to a
# channel tap and hang on their nearest tap after the tree.
set cluster_size 8
set cluster_span [dbu 250]
set parked_loads {}
foreach iterm [$parking getITerms] {
    if {![$iterm isInputSignal] || [dict exists $capture_loads $iterm]} continue
    if {[lindex [centre [$iterm getInst]] 1] < $south_top} { lappend parked_loads $iterm }
}
set gate_groups {}
set south_gate_points {}
set index 0
foreach cluster [split_cluster $parked_loads] {
    lassign [centroid $cluster] x y
    dict set gate_groups gates_$index $cluster
    lappend south_gate_points [list $x $y gates_$index]
    incr index
}
puts "cts: [llength $parked_loads] parked loads of the south region in $index groups with taps of their own"

# Channel taps, two per bank column, and the northern branches
# The channel is split in halves. In quarters its outer taps came 0.2 ns
# later (run cts-4), each driven straight from the riser. With one tap to a
# column, each drove 19 to 28 loads over 1.2 mm and broke the slew limit on
# the global routes.
set channel_points {}
set index 0
foreach bank $south_row {
    set box [$bank getBBox]
    set quarter [expr {([$box xMax] - [$box xMin]) / 4}]
    lappend channel_points [list [expr {[$box xMin] + $quarter}] $channel_y channel_${index}_0]
    lappend channel_points [list [expr {[$box xMax] - $quarter}] $channel_y channel_${index}_1]
    incr index
}
set channel_taps [distribute clk_core_channel $riser [list $riser_x $channel_y] [concat $channel_points $north_branches] \
    $repeater_spacing 2]

# Capture taps beside the channel taps
# Each bank column's capture gates and read clocks hang on a tap of their
# own at the column's centre, driven from the hub above the column's pair of
# channel taps, at the depth of a tap. On a shared tap (29 loads and 0.5 pF)
# the slew reached 0.48 ns at ss, which made the capture registers the
# latest units and held back every read clock.
set capture_taps {}
set index 0
foreach bank $south_row {
    set x [lindex [centre $bank] 0]
    set driver [[[dict get $channel_taps channel_${index}_0] getFirstOutput] getInst]
    set pair [[[$driver findITerm A] getNet] getFirstOutput]
    set hub [[[$pair getInst] findITerm A] getNet]
    set master [expr {[is_true $hub] ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkinv_16"}]
    dict set capture_taps [trunk_buffer clk_core_capture_channel_$index $x $channel_y $hub $master] [list $x $channel_y]
    incr index
}

# Taps of the south region
# The registers are halved by count across the longer side of their spread
# until each group is small, so that every tap's tree has about the same
# depth. Each group's tap stands at its centre.
set cluster_size 140
set cluster_span [dbu 700]
set south_groups {}
set south_points {}
set index 0
foreach group [split_cluster $south_sinks] {
    lassign [centroid $group] x y
    lappend south_points [list $x $y south_$index]
    dict set south_groups south_$index $group
    incr index
}
set south_taps [distribute clk_core_south $root $root_point [concat $south_points $south_branches $south_gate_points] [dbu 100]]
set all_taps [dict merge $channel_taps $south_taps]

# Record the taps' centres
set tap_centres {}
foreach point $channel_points {
    lassign $point x y key
    dict set tap_centres [dict get $all_taps $key] [list $x $y]
}

# Drive each south group from local leaf buffers on its tap
# The tree builder's trees below these taps had three levels of clkbuf_16
# (1.1 to 1.3 ns at ss), since it clusters no net under 200 sinks and ends
# its H-tree at 15 sinks a leaf. One level of leaves, in clusters of the
# gated registers' size, leaves the tap one stage from its registers.
set cluster_size 24
set cluster_span [dbu 180]
set leaf_taps {}
dict for {key group} $south_groups {
    set tap [dict get $all_taps $key]
    set label [$tap getName]
    set index 0
    foreach cluster [split_cluster $group] {
        leaf_buffer ${label}_leaf_$index ${label}_leaf_${index}_buffer $cluster $tap
        incr index
    }
    dict set leaf_taps $tap $index
}
dict for {key group} $gate_groups {
    set tap [dict get $all_taps $key]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $tap
    }
    dict set leaf_taps $tap [llength $group]
    dict set tap_centres $tap [centroid $group]
}
foreach point $south_points {
    lassign $point x y key
    dict set tap_centres [dict get $all_taps $key] [list $x $y]
}

# Connect the plain branches to their taps
dict for {key figures} $branch_loads {
    lassign $figures pin kind loads clocks
    set net [dict get $all_taps $key]
    foreach iterm $loads { $iterm connect $net }
    dict set tap_centres $net [centre [[$net getFirstOutput] getInst]]
    dict set branches $pin [list $net $kind $clocks]
    puts [format "cts: %-34s %2d registers" [$net getName] [llength $loads]]
}
set taps [dict keys $tap_centres]
set tree_taps {}
foreach tap $taps {
    set count [expr {[llength [$tap getITerms]] - 1}]
    if {[dict exists $leaf_taps $tap]} {
        puts [format "cts:   %-30s %4d leaf buffers or parked loads" [$tap getName] $count]
        continue
    }
    if {$count} { lappend tree_taps $tap }
    puts [format "cts:   %-30s %4d sinks" [$tap getName] $count]
}
puts "cts: [llength $taps] taps, [llength $tree_taps] with sinks of their own"

# Build the trees
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -clk_nets [join [concat [lmap tap $tree_taps {$tap getName}] {clk_stor clk_dac clk_reg}]] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -sink_clustering_max_diameter 120 -apply_ndr none

# Drive each other tree's root from beside its pin
# The tree builder places a root buffer at the centre of its sinks and
# leaves the port net unbuffered up to it. In route-5 the clk_dac root
# stood about 950 um from the pin, and the port net, with an antenna diode
# on it, reached 0.633 ns of slew at ss against 0.5. A buffer placed at the
# pin before the builder ran was moved back to the centre (run grt-5), so a
# repeater chain from the pin to the root buffer is laid after it.
set port_reach [dbu 250]
set core_trunk $trunk_nets
foreach clock {clk_stor clk_dac clk_reg} {
    set bterm [$block findBTerm $clock]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set box [$bterm getBBox]
    set pin_point [list [$box xCenter] [$box yCenter]]
    if {[llength $loads] != 1} {
        error "cts: $clock port net has [llength $loads] loads after the tree, one root buffer expected"
    }
    set root_inst [[lindex $loads 0] getInst]
    lassign [centre $root_inst] x y
    set distance [expr {abs($x - [lindex $pin_point 0]) + abs($y - [lindex $pin_point 1])}]
    if {$distance <= $port_reach} {
        puts [format "cts: %s root buffer %.0f um from its pin" $clock [um $distance]]
        continue
    }
    set tail [repeat_to ${clock}_port $net $pin_point [list $x $y] [dbu 20] 1]
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $tail
    puts [format "cts: %s root buffer %.0f um from its pin, driven by a chain from the pin" $clock [um $distance]]
}
set port_nets [lrange $trunk_nets [llength $core_trunk] end]
set trunk_nets $core_trunk

set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: trees built after [expr {[clock seconds] - $started}] s"

# Show each trunk net's slew and arrival at ss
# An inverted net's rising edge comes from the falling clock edge, half a
# period later.
set half_period [expr {[get_property [get_clocks clk_core] period] / 2.0}]
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}] }
    }
    return $worst
}
foreach net $trunk_nets {
    set driver [$net getFirstOutput]
    lassign [centre [$driver getInst]] x y
    puts [format "cts: trunk %-32s %-9s at %5.0f %5.0f, %3d loads, arrival %.3f ns, slew %.3f ns" [$net getName] \
        [lindex [split [[[$driver getInst] getMaster] getName] _] end-1]_[lindex [split [[[$driver getInst] getMaster] getName] _] end] \
        [um $x] [um $y] [expr {[llength [$net getITerms]] - 1}] \
        [expr {[clock_arrival $driver $slow max {\^v}] - ([is_true $net] ? 0.0 : $half_period)}] [net_slew $net]]
}

# Hang the parked gates and buffers on their nearest taps
# They then start from the tap's own net, as early as the tap's tree. The
# capture gates take the nearest capture tap.
set parked {}
foreach iterm [$parking getITerms] {
    if {[$iterm isInputSignal]} { lappend parked $iterm }
}
foreach iterm $parked {
    lassign [centre [$iterm getInst]] x y
    set nearest {}
    dict for {tap point} [expr {[dict exists $capture_loads $iterm] ? $capture_taps : $tap_centres}] {
        lassign [centre [[$tap getFirstOutput] getInst]] tap_x tap_y
        lappend nearest [list [expr {abs($x - $tap_x) + abs($y - $tap_y)}] $tap]
    }
    lassign [lindex [lsort -integer -index 0 $nearest] 0] distance tap
    $iterm disconnect
    $iterm connect $tap
    puts [format "cts: %-40s on %s, %.0f um away" [pin_name $iterm] [$tap getName] [um $distance]]
}
odb::dbInst_destroy [[$parking getFirstOutput] getInst]
odb::dbNet_destroy $parking

# Give each gated branch the tap nearest its pin
# A read branch takes the nearest capture tap.
dict for {pin figures} $branches {
    lassign $figures net kind clocks
    if {$net ne ""} continue
    set box [$pin getBBox]
    set nearest {}
    dict for {tap point} [expr {$kind eq "read" ? $capture_taps : $tap_centres}] {
        lassign [centre [[$tap getFirstOutput] getInst]] tap_x tap_y
        lappend nearest [list [expr {abs([$box xCenter] - $tap_x) + abs([$box yCenter] - $tap_y)}] $tap]
    }
    dict set branches $pin [list [lindex [lsort -integer -index 0 $nearest] 0 1] $kind $clocks]
}
set taps [concat $taps [dict keys $capture_taps]]
estimate_parasitics -placement

# Units to balance
# Each tree below a tap, the tree builder's or a local buffer's, is one
# unit, and each clock gate another. A unit's arrival is the mean of its
# registers at ss. The capture gates aim capture_lead early, because the
# capture rule sets the read clock's early arrival against the registers'
# late one, which the 5% derates part by about 0.3 ns at ss. The read
# clocks follow their capture registers, so a lead of 0.2 ns left them
# 0.34 ns after the mean at ss, and 0.3 ns brings them near 0.25 ns.
set capture_lead 0.3
set capture_clocks {}
foreach figures [dict values $branches] {
    lassign $figures branch kind clocks
    if {$kind eq "read"} { foreach clock $clocks { dict set capture_clocks $clock 1 } }
}
set units {}
foreach net $taps {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            set registers [sinks_below [[$inst findITerm GCLK] getNet] 1]
        } elseif {[is_tree_cell $inst]} {
            set registers [without_gates [sinks_below [output_net $inst]]]
        } else {
            continue
        }
        if {![llength $registers]} continue
        set lead [expr {[dict exists $capture_clocks [lindex $registers 0]] ? $capture_lead : 0.0}]
        dict set units $iterm [list $registers $lead [mean_arrival $registers $slow]]
    }
}
set target [tcl::mathfunc::max {*}[lmap figures [dict values $units] {expr {[lindex $figures 2] + [lindex $figures 1]}}]]
puts [format "cts: %d units, latest %.3f ns at ss" [dict size $units] $target]

# Delay the early units
# Each early unit gets the cell at its input whose delay brings its mean
# register arrival nearest the latest unit's, and a second cell ahead of it
# where it is still early. The largest cell adds about 1 ns at ss, and the
# local leaves of the south groups start up to 1.1 ns before the latest unit.
proc unit_rating {iterm} {
    global slow unit_registers unit_target
    return [expr {abs([mean_arrival $unit_registers $slow] - $unit_target)}]
}
set index 0
dict for {iterm figures} $units {
    lassign $figures unit_registers lead mean
    set unit_target [expr {$target - $lead}]
    puts [format "cts: %-44s %3d registers at %.3f, %.3f early" [pin_name $iterm] [llength $unit_registers] $mean \
        [expr {$unit_target - $mean}]]
    if {$unit_target - $mean < 0.06} continue
    set net [$iterm getNet]
    set name clk_core_unit_delay_$index
    incr index
    delay_pin $iterm [list $net] $name unit_rating [concat $strong_cells [lrange $delay_cells 1 end]]

    # Keep the cell only where it brings the unit nearer
    # The smallest cell adds about 0.2 ns at ss. It made capture units that
    # were 0.07 ns early 0.13 ns late, and their read clocks followed.
    if {[unit_rating $iterm] >= $unit_target - $mean} {
        remove_stage $iterm $net
        puts [format "cts:   %-34s taken out, the unit stays %.3f early" $name [expr {$unit_target - $mean}]]
        continue
    }
    set early [expr {$unit_target - [mean_arrival $unit_registers $slow]}]
    if {$early < 0.1} continue
    set stage_pin [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    delay_pin $stage_pin [list $net] ${name}_ahead unit_rating [concat $strong_cells [lrange $delay_cells 1 end]]
    if {[unit_rating $iterm] >= $early} {
        remove_stage $stage_pin $net
        puts [format "cts:   %-34s taken out, the unit stays %.3f early" ${name}_ahead $early]
    }
}
estimate_parasitics -placement

# Means of the ordinary registers at both corners
set registers {}
foreach tap $taps { lappend registers {*}[sinks_below $tap 1] }
set registers [without_gates $registers]
set mean_slow [expr {([mean_arrival $registers $slow min] + [mean_arrival $registers $slow max]) / 2.0}]
set mean_fast [expr {([mean_arrival $registers $fast min] + [mean_arrival $registers $fast max]) / 2.0}]
puts [format "cts: %d clk_core registers, mean nominal arrival %.3f ns at ss and %.3f ns at ff" [llength $registers] $mean_slow $mean_fast]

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
# Both corners count, and a capture margin under capture_guard rules a cell
# out, as does a late arrival at ss within 50 ps of the insertion delay
# limit. The final database of run lanes2-1 read bank 1's margin at ff as
# -0.000 ns, so the guard leaves 50 ps for routing.
set insertion_guard 3.45
set capture_guard 0.05
proc read_rating {iterm} {
    global slow fast mean_slow mean_fast offset branch_clocks macro_pin insertion_guard capture_guard
    set rating 0.0
    foreach scene [list $slow $fast] mean [list $mean_slow $mean_fast] {
        set arrival [clock_arrival $macro_pin $scene min]
        set rating [expr {max($rating, abs([nominal_arrival $macro_pin $scene] - $mean - $offset))}]
        set latest [tcl::mathfunc::max {*}[lmap clock $branch_clocks {clock_arrival $clock $scene max}]]
        if {$arrival - $latest - 0.05 < $capture_guard} { set rating [expr {$rating + 10.0}] }
    }
    if {[clock_arrival $macro_pin $slow max] > $insertion_guard} { set rating [expr {$rating + 10.0}] }
    return $rating
}

# Rate a write clock against its schedule and its write registers
# A write clock later than the earliest write register by more than the
# register's clock-to-output would break hold at the macro's inputs, so a
# lag over 0.05 ns rules a cell out. Both are late arrivals, because the
# hold check credits the derates on the path they share, and early against
# late put every cell 0.3 ns out at ss.
proc write_rating {iterm} {
    global slow fast mean_slow mean_fast offset branch_clocks macro_pin
    set rating 0.0
    foreach scene [list $slow $fast] mean [list $mean_slow $mean_fast] {
        set arrival [clock_arrival $macro_pin $scene max]
        set rating [expr {max($rating, abs([nominal_arrival $macro_pin $scene] - $mean - $offset))}]
        set earliest [tcl::mathfunc::min {*}[lmap clock $branch_clocks {clock_arrival $clock $scene max}]]
        if {$arrival - $earliest > 0.05} { set rating [expr {$rating + 10.0}] }
    }
    return $rating
}

# Hang the macros' clock pins on their branches
# Each pin gets a cell of its own on its branch, of the strength that best
# meets the pin's offset and rule at both corners. While the pin is still
# early or breaks its rule, a further cell goes ahead of the last, up to
# three, and one that makes the rating worse is taken out again.
foreach iterm $macro_pins {
    set name [pin_name $iterm]
    if {![dict exists $schedule $name]} { error "cts: $name is in no group of the skew schedule" }
    set offset [dict get $schedule $name]
    set label [string map {\\ "" / _ . _ [ "" ] ""} $name]
    if {![dict exists $branches $iterm]} { error "cts: $name has no branch" }
    lassign [dict get $branches $iterm] net kind branch_clocks
    set macro_pin $iterm
    set stage_pin $iterm
    set rating ""
    for {set stage 0} {$stage < 3} {incr stage} {
        lassign [delay_pin $stage_pin [list $net] clk_core_${label}_cell$stage ${kind}_rating \
            [concat $strong_cells [lrange $delay_cells 1 end]]] master
        set new_rating [${kind}_rating $iterm]
        if {$rating ne "" && $new_rating >= $rating} {
            remove_stage $stage_pin $net
            puts "cts: $name stage $stage taken out again"
            break
        }
        set rating $new_rating
        puts [format "cts: %s stage %d from %s through %s, rating %.3f" $name $stage [string map {\\ ""} [$net getName]] $master $rating]
        set stage_pin [[[[$stage_pin getNet] getFirstOutput] getInst] findITerm A]
        if {$rating < 10.0 && $mean_slow + $offset - [nominal_arrival $iterm $slow] < 0.1} break
    }
}
estimate_parasitics -placement

# Show the groups as built
foreach iterm $macro_pins {
    set name [pin_name $iterm]
    puts [format "cts: %-40s scheduled %+.2f, built %+.3f at ss and %+.3f at ff" $name [dict get $schedule $name] \
        [expr {[nominal_arrival $iterm $slow] - $mean_slow}] [expr {[nominal_arrival $iterm $fast] - $mean_fast}]]
}

# Wider spacing on the trunk
# The trunk's long nets take twice the met3 and met4 spacing. The tree
# builder's own nets keep the default rule, because its rules stopped
# repair with heap errors in the router before.
create_ndr -name clock_trunk -spacing {met3:met4 0.6}
set rule [$block findNonDefaultRule clock_trunk]
foreach net [concat [list $root] $trunk_nets $port_nets] { $net setNonDefaultRule $rule }
puts "cts: [expr {[llength $trunk_nets] + [llength $port_nets] + 1}] trunk nets take the wide spacing rule"
global_connect
puts "cts: clock structure done after [expr {[clock seconds] - $started}] s"

# Constraints with the tree
# The port budgets follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_constraints
price_clock_wires
estimate_parasitics -placement

# Repair the cloned gates' enable nets
repair_design
puts "cts: enable nets repaired after [expr {[clock seconds] - $started}] s"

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
