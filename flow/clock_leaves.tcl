# Mudgee-ROB clock leaves over the pin slew limit, for the ECO on the routed design
#
# The specification limits the clock pin slew at tt alone, which the ECO
# session, loaded at ss and ff, does not time. In route-11 two local leaves
# of the south region, clkbuf_16 cells with 24 registers each, gave 0.152
# and 0.157 ns at tt on the extracted wires (48 pins over 0.150). A leaf
# whose register clock pins break the limit is split in two: a second
# buffer of the same master, driven from the same net, takes the half of
# its loads on the far side of the median along the longer spread.
#
# A net with one load cannot be split. Its driver takes the next drive
# strength of its own master's family instead, which keeps the cell's
# delay class. In lanes2-3 the descriptor's clk1 pin, the only load of a
# clkdlybuf4s50_1 22 um away, read 0.161 ns at tt; with clkdlybuf4s50_2 a
# probe on the same wires read 0.105 ns, and the pin's arrival moved by
# -0.010 ns at tt and +0.042 ns at ss.

# List the nets over the limit, in a session of its own at tt
# The ECO stage starts this file with CLOCK_LEAVES set to the output list,
# and the round's input database in CLOCK_LEAVES_DB.
if {[info exists ::env(CLOCK_LEAVES)]} {
    set corner tt_025C_1v80
    set limit 0.150
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        read_liberty $::env(MACRO_VIEWS)/$master.lib
    }
    read_db $::env(CLOCK_LEAVES_DB)
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    set spef $::env(CLOCK_LEAVES).spef
    write_spef $spef
    read_spef $spef
    set nets {}
    set pins 0
    set worst 0.0
    foreach clock {clk_core clk_stor clk_dac clk_reg} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            set worst [expr {max($worst, $slew)}]
            incr pins
            if {$slew > $limit} {
                lappend nets [get_full_name [get_nets -of_objects $pin]]
            }
        }
    }
    if {$pins == 0} { error "clock_leaves: no register clock pin found" }
    set nets [lsort -unique $nets]
    set out [open $::env(CLOCK_LEAVES) w]
    puts $out [join $nets \n]
    close $out
    puts [format "clock_leaves: worst clock pin slew %.3f ns at %s over %d pins, %d nets over %.3f" $worst $corner $pins [llength $nets] $limit]
    exit
}

# Hang registers that sit on the tree builder's inner nets on a leaf below
# The tree builder can leave a register on one of its inner nets (named
# clknet_*), beside the buffers of the next level, so that its clock comes
# one buffer early. In lanes2-3 the storage port register
# ingress/beat_data[19] sat on clknet_2_0__leaf_clk_stor with ten leaf
# buffers and a dummy load, 170 um from its driver: its clock pin read
# 0.199 ns at tt, and after that net was split it arrived at 1.172 ns at ss
# against the port registers' mean of 1.686 ns, over the 0.5 ns port skew
# limit. Each such register is moved to the leaf net below its net whose
# driver lies nearest, so that it takes the leaf's arrival like the
# registers around it. The stage's own clk_core nets (clk_core_*), which
# carry the clock gates of the capture channels and the write ports on
# purpose, are left alone.
proc hang_stray_registers {} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] 1
    }
    set count 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} { continue }
        set strays {}
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[dict exists $clock_pins $iterm]} {
                lappend strays $iterm
            } elseif {[set child [driven_clock_net [$iterm getInst]]] ne ""} {
                lappend children $child
            }
        }
        if {$strays eq {} || $children eq {}} { continue }
        # The leaf nets below, each with the location of its driver
        set leaves {}
        while {$children ne {}} {
            set next {}
            foreach child $children {
                set below {}
                foreach iterm [$child getITerms] {
                    if {[$iterm isInputSignal] && ![dict exists $clock_pins $iterm]
                        && [set grandchild [driven_clock_net [$iterm getInst]]] ne ""} {
                        lappend below $grandchild
                    }
                }
                if {$below eq {}} {
                    lassign [[$child getFirstOutput] getAvgXY] ok x y
                    lappend leaves [list $child $x $y]
                } else {
                    lappend next {*}$below
                }
            }
            set children $next
        }
        foreach iterm $strays {
            lassign [$iterm getAvgXY] ok px py
            set best ""
            foreach leaf $leaves {
                lassign $leaf leaf_net x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf_net] }
            }
            lassign $best distance leaf_net
            $iterm disconnect
            $iterm connect $leaf_net
            puts [format "hang_stray_registers: %s/%s from %s to %s, driven %.1f um away" \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] [$leaf_net getName] [expr {$distance / 1000.0}]]
            incr count
        }
    }
    return $count
}
# The clock net that an instance drives, if it has loads, or ""
proc driven_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] > 1} { return $net }
        }
    }
    return ""
}

# The next drive strength of a master's family, by the number after its last
# underscore: clkdlybuf4s50_1 gives clkdlybuf4s50_2, clkbuf_8 gives clkbuf_16
proc stronger_master {master} {
    set name [$master getName]
    if {![regexp {^(.*_)([0-9]+)$} $name -> family strength]} {
        error "split_clock_leaves: $name has no drive strength in its name"
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set other [$candidate getName]
            set size [string range $other [string length $family] end]
            if {[string equal -length [string length $family] $family $other]
                && [string is digit -strict $size] && $size > $strength
                && ($best eq "" || $size < [lindex $best 0])} {
                set best [list $size $candidate]
            }
        }
    }
    if {$best eq ""} { error "split_clock_leaves: $name has no stronger master in its family" }
    return [lindex $best 1]
}

# Split each listed leaf in two, or strengthen the driver of a single load
proc split_clock_leaves {list_file} {
    set block [ord::get_db_block]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [sta::sta_to_db_pin $pin] 1
    }
    set names [lsearch -all -inline -not [split [read [open $list_file]] \n] {}]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "split_clock_leaves: no net $name" }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"
                      && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq "" || [llength $loads] == 0} { error "split_clock_leaves: $name has no driver or no load" }
        # A net whose registers were hung on a leaf below has no register
        # clock pin left to mend.
        set registers 0
        foreach load $loads {
            if {[dict exists $clock_pins [lindex $load 0]]} { incr registers }
        }
        if {$registers == 0} {
            puts "split_clock_leaves: $name has no register clock pin left, left as it is"
            continue
        }
        set buffer [$driver getInst]
        if {[llength $loads] == 1} {
            set master [stronger_master [$buffer getMaster]]
            puts "split_clock_leaves: [$buffer getName] from [[$buffer getMaster] getName] to [$master getName] for the one load of $name"
            $buffer swapMaster $master
            incr count
            continue
        }
        set input ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { error "split_clock_leaves: [$buffer getName] has no input net" }

        # Halve the loads at the median of their longer spread
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        lassign [$driver getAvgXY] ok dx dy
        set low [lrange $loads 0 [expr {$half - 1}]]
        set high [lrange $loads $half end]
        set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low { lindex $load $axis }]] / double([llength $low])}]
        set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high { lindex $load $axis }]] / double([llength $high])}]
        set driven [expr {$axis == 1 ? $dx : $dy}]
        set moved [expr {abs($driven - $low_mean) > abs($driven - $high_mean) ? $low : $high}]

        # Place the second buffer at the centre of the loads that it takes
        set x [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 1 }]] / double([llength $moved]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $moved { lindex $load 2 }]] / double([llength $moved]))}]
        set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block ${name}_split]
        $twin_net setSigType CLOCK
        foreach iterm [$twin getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $twin_net
            }
        }
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        puts "split_clock_leaves: [$twin getName] at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) takes [llength $moved] of [llength $loads] loads of $name"
        incr count
    }
    return $count
}

# Bring a macro clock pin's late arrival at ss under the insertion guard
# The tree stage rates each macro clock pin's delay cells against the
# insertion delay limit of the specification (3.5 ns) with a guard of 50 ps
# for routing, and against the capture rule at both corners, but a read
# clock can still end over the limit. In lanes2-3 the descriptor's clk1 sat
# behind clkdlybuf4s25_1 and clkdlybuf4s50_1, which the tree stage had
# already rated over its guard, and the stronger second cell that the leaf
# step gave it for its pin slew at tt took the pin to 3.552 ns at ss. A
# probe on that database, with the masters swapped in the timer, read
# 3.420 ns with clkdlybuf4s18_1 as the first cell, and the pin's capture
# margin at ff fell from +0.086 to about +0.05 ns, since a delay cell's
# class changes its delay at ss about four times as much as at ff.
#
# For each macro clock pin late at ss over the guard, each delay cell ahead
# of the pin's own driver on its single-load chain (buffers and delay
# cells, no inverter) is tried with every master of the clock delay and
# buffer families, one cell at a time. The
# pin's driver keeps its master, so the pin's slew at tt stays as it is. A
# trial counts if the pin's late arrival at ss is within the insertion guard
# and the pin's capture margin at both corners (as the skew check defines
# it) stays at or above the capture guard. Of those, the one whose worse
# distance to the two guards is largest is kept. A pin with no such trial
# keeps its cells and is reported; the skew check then fails it.
#
# The guards allow for what the round's own figures miss, since they time
# the round's input wires and the final database has the changed nets
# rerouted. For the descriptor's clk1 of lanes2-3, the first round read
# 3.514 ns and +0.075 ns, and the final database 3.552 ns and +0.086 ns. The
# insertion guard stays at the tree stage's 50 ps, and the capture guard is
# 20 ps, against the tree stage's 50 ps, which allows for a whole route.
source $::env(PROJECT_ROOT)/scripts/tree_procs.tcl
set insertion_guard 3.45
set capture_guard 0.02
set hold_uncertainty 0.05
set trial_masters {
    clkdlybuf4s15_1 clkdlybuf4s15_2 clkdlybuf4s18_1 clkdlybuf4s18_2 clkdlybuf4s25_1 clkdlybuf4s25_2
    clkdlybuf4s50_1 clkdlybuf4s50_2 clkbuf_1 clkbuf_2 clkbuf_4
}

# The clock arrival of a rising edge at a pin at one scene, in ns
proc scene_arrival {pin scene side} {
    get_property $pin arrival_${side}_rise
    set found ""
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> name] && $name eq $scene} {
                set time [expr {[$path arrival] * 1e9}]
                set found [expr {$found eq "" ? $time : ($side eq "max" ? max($found, $time) : min($found, $time))}]
            }
        }
        $paths finish
    }
    if {$found eq ""} { error "quicken_read_clocks: [get_full_name $pin] has no clock arrival at $scene" }
    return $found
}

# The capture margin of a macro's read port at one scene, as the skew check
# defines it, or "" for a port whose data no register takes
proc capture_margin {macro port scene} {
    global hold_uncertainty
    set data_pins [read_registers $macro $port]
    if {![llength $data_pins]} { return "" }
    set early [scene_arrival [get_pins [string map {\\ ""} [$macro getName]]/clk$port] $scene min]
    set worst ""
    foreach data_pin $data_pins {
        set register [get_cells -of_objects $data_pin]
        set register_clock [get_pins -of_objects $register -filter "is_register_clock == 1"]
        set ends [find_timing_paths -path_delay min -to $data_pin -scenes $scene -group_path_count 1]
        if {![llength $ends]} { error "quicken_read_clocks: no hold check at [get_full_name $data_pin]" }
        set hold [expr {max(0.0, [[lindex $ends 0] margin] * 1e9)}]
        set margin [expr {$early - [scene_arrival $register_clock $scene max] - $hold - $hold_uncertainty}]
        if {$worst eq "" || $margin < $worst} { set worst $margin }
    }
    return $worst
}

# The figures of one macro clock pin: late arrival at ss, and the smaller
# capture margin of the two corners ("" for a write port)
proc read_clock_figures {macro port slow fast} {
    set pin [get_pins [string map {\\ ""} [$macro getName]]/clk$port]
    set late [scene_arrival $pin $slow max]
    set margins [lsearch -all -inline -not [list [capture_margin $macro $port $slow] [capture_margin $macro $port $fast]] {}]
    return [list $late [expr {[llength $margins] ? [tcl::mathfunc::min {*}$margins] : ""}]]
}

# A capture margin as text
proc margin_text {margin} {
    if {$margin eq ""} { return "none (a write port)" }
    return [format "%+.3f ns" $margin]
}

# The loads of a net other than antenna diodes
proc signal_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} { incr count }
    }
    return $count
}

proc quicken_read_clocks {slow fast} {
    global insertion_guard capture_guard trial_masters
    set db [ord::get_db]
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach port {0 1} {
            set clock_iterm [$macro findITerm clk$port]
            if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
            lassign [read_clock_figures $macro $port $slow $fast] late margin
            if {$late <= $insertion_guard} continue
            set name [pin_name $clock_iterm]
            # The delay cells ahead of the pin's driver on its single-load chain
            set chain {}
            set net [$clock_iterm getNet]
            set driver [[$net getFirstOutput] getInst]
            while {1} {
                set input [$driver findITerm A]
                if {$input eq "NULL" || [set net [$input getNet]] eq "NULL" || [signal_loads $net] != 1} break
                set driver [[$net getFirstOutput] getInst]
                if {![regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s[0-9]+)_[0-9]+$} [[$driver getMaster] getName]]} break
                lappend chain $driver
            }
            puts [format "quicken_read_clocks: %s late at %.3f ns at ss, capture margin %s, %d cells ahead of its driver" \
                $name $late [margin_text $margin] [llength $chain]]
            set best ""
            foreach inst $chain {
                set original [$inst getMaster]
                foreach short $trial_masters {
                    set master [$db findMaster sky130_fd_sc_hd__$short]
                    if {$master eq "NULL"} { error "quicken_read_clocks: no master sky130_fd_sc_hd__$short" }
                    if {$master eq $original} continue
                    $inst swapMaster $master
                    lassign [read_clock_figures $macro $port $slow $fast] trial_late trial_margin
                    set room [expr {$insertion_guard - $trial_late}]
                    if {$trial_margin ne ""} { set room [expr {min($room, $trial_margin - $capture_guard)}] }
                    puts [format "quicken_read_clocks:   %s as %s: %.3f ns at ss, capture margin %s" [$inst getName] $short \
                        $trial_late [margin_text $trial_margin]]
                    if {$room >= 0 && ($best eq "" || $room > [lindex $best 0])} { set best [list $room $inst $master] }
                }
                $inst swapMaster $original
            }
            if {$best eq ""} {
                puts "quicken_read_clocks: WARNING: no trial brings $name within both guards, its cells stay"
                continue
            }
            lassign $best room inst master
            puts "quicken_read_clocks: [$inst getName] from [[$inst getMaster] getName] to [$master getName] for $name"
            $inst swapMaster $master
            incr count
        }
    }
    return $count
}
