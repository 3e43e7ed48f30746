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
