# Mudgee-ROB guides lifted to higher metal before a net is routed again

# Lift a net's long guides on one layer to the next layers up
# Each guide on the layer that runs longer than the given length is
# replaced by a guide of the same box on the next layer up whose preferred
# direction is the guide's: met1 and met2 guides go to met3 when they run
# east-west and to met4 when they run north-south, met1 north-south to met2.
# Each end box of the lifted guide, one gcell, keeps its guide on the old
# layer and gains a stack of guides up to the new one, so that the lifted
# guide joins whatever guides and pins met it there, and the piece left on
# the old layer at each end stays one gcell long. The count of lifted
# guides is returned.
#
# Two uses in the ECO stage:
# - Antennas. The global router gave net39393 of route-8 one met1 guide of
#   131 um beside the south bank row, from the driver's met2 drop to a
#   register's D pin, and the detailed router laid a 107 um met1 piece
#   there whose side-area ratio at the D pin broke the rule (592.84 against
#   400). Its diodes joined the net through met4, so they did not count for
#   that piece, and routed anew from the same guides the net took the same
#   piece (run eco-7).
# - Slew. At their minimum widths met1 and met2 have 0.89 ohm per micron,
#   met3 and met4 0.16 (the technology LEF's sheet resistance and width). The DAC port net dac_sample0[6],
#   rerouted in run eco-8 with 530 um of met1 and 284 um of met2, went from
#   0.407 to 0.517 ns at ss, and repair, which judges a net's buffering by
#   its Steiner estimate, left it.
proc lift_guides {net from longest} {
    set tech [[ord::get_db] getTech]
    set low [$tech findLayer $from]
    set level [$low getRoutingLevel]
    set lifted 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $low || [$guide getViaLayer] ne $low} {
            continue
        }
        set box [$guide getBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {max($x1 - $x0, $y1 - $y0) <= $longest * 1000} {
            continue
        }
        set across [expr {$x1 - $x0 >= $y1 - $y0}]
        set top [expr {$level + 1}]
        while {[[$tech findRoutingLayer $top] getDirection] ne ($across ? "HORIZONTAL" : "VERTICAL")} {
            incr top
        }
        if {$across} {
            set side [expr {$y1 - $y0}]
            set ends [list [odb::new_Rect $x0 $y0 [expr {$x0 + $side}] $y1] \
                [odb::new_Rect [expr {$x1 - $side}] $y0 $x1 $y1]]
        } else {
            set side [expr {$x1 - $x0}]
            set ends [list [odb::new_Rect $x0 $y0 $x1 [expr {$y0 + $side}]] \
                [odb::new_Rect $x0 [expr {$y1 - $side}] $x1 $y1]]
        }
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        set high [$tech findRoutingLayer $top]
        odb::dbGuide_create $net $high $high $box $congested
        foreach end $ends {
            for {set step $level} {$step < $top} {incr step} {
                set layer [$tech findRoutingLayer $step]
                set above [$tech findRoutingLayer [expr {$step + 1}]]
                odb::dbGuide_create $net $layer $layer $end $congested
                odb::dbGuide_create $net $layer $above $end $congested
            }
        }
        incr lifted
    }
    return $lifted
}

# The nets of the pins and ports that a slew report holds over the limit
proc slow_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set text [read [open $report]]
    foreach name [lsort -unique [regexp -all -inline -line {^\S+(?=[ \t].*\(VIOLATED\))} $text]] {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} { error "slow_nets: no pin or port $name in $report" }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        }
        if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}
