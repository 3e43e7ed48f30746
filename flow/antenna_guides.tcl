# Mudgee-ROB guides for nets that keep an antenna break

# Move a net's long met1 guides to the next layer of the same direction
# The global router gave net39393 of route-8 one met1 guide 131 um long
# beside the bank row, from the driver's met2 drop to the register's D pin,
# and the detailed router laid a met1 piece of 107 um there, whose side-area
# ratio at the D pin broke the rule (592.84 against 400). The net's diodes
# joined it through met4, so they did not count for that piece, and routed
# anew from the same guides the net took the same piece (run eco-7). Each
# met1 guide longer than the given length is replaced by a guide of the same
# box on met3, the next horizontal layer, or on met2 for a vertical one.
# Its end boxes, one gcell each, keep their met1 guide and gain met2 and
# met3 guides above it, so that the stack joins the lifted guide to
# whatever met1 and pin guides met it there, and the met1 pieces at the
# ends stay one gcell long. The count of lifted guides is returned.
proc lift_met1_guides {net longest} {
    set tech [[ord::get_db] getTech]
    set met1 [$tech findLayer met1]
    set met2 [$tech findLayer met2]
    set met3 [$tech findLayer met3]
    set lifted 0
    foreach guide [$net getGuides] {
        if {[$guide getLayer] ne $met1 || [$guide getViaLayer] ne $met1} {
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
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        if {$x1 - $x0 >= $y1 - $y0} {
            set layer $met3
            set side [expr {$y1 - $y0}]
            set ends [list [odb::Rect "" $x0 $y0 [expr {$x0 + $side}] $y1] \
                [odb::Rect "" [expr {$x1 - $side}] $y0 $x1 $y1]]
        } else {
            set layer $met2
            set side [expr {$x1 - $x0}]
            set ends [list [odb::Rect "" $x0 $y0 $x1 [expr {$y0 + $side}]] \
                [odb::Rect "" $x0 [expr {$y1 - $side}] $x1 $y1]]
        }
        odb::dbGuide_create $net $layer $layer $box $congested
        foreach end $ends {
            odb::dbGuide_create $net $met1 $met1 $end $congested
            odb::dbGuide_create $net $met1 $met2 $end $congested
            odb::dbGuide_create $net $met2 $met2 $end $congested
            if {$layer eq $met3} {
                odb::dbGuide_create $net $met2 $met3 $end $congested
            }
        }
        incr lifted
    }
    return $lifted
}
