# Mudgee-ROB ECO on the routed design

# Rounds
# A round repairs on the extracted wires of its input and routes what it
# changed. The first round also lays anew every net whose wire held an
# extended point, and such a rerouted wire can break a limit that its old
# wire met: in run eco-8 the DAC port net dac_sample0[6] went from 0.407
# to 0.517 ns of slew at ss. A first round that ends with a figure unclean
# therefore starts a second round on its database, which routes only what
# it changes. The first round reads the detailed route's database, the
# second the first round's.
source $::env(PROJECT_ROOT)/flow/load.tcl
source $::env(PROJECT_ROOT)/flow/lift_guides.tcl
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 2
if {$eco_round == 1} {
    set input $::env(FLOW_BUILD)/6_2_route.odb
} else {
    set input $::env(FLOW_BUILD)/7_eco_round_[expr {$eco_round - 1}].odb
}
puts "eco: round $eco_round reads $input"
read_db $input
set ::clock_tree_built 1
read_constraints
set_routing
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
# Names of the congestion reports
# The global router keeps only a pointer to the name that global_route
# was given, and the reroute inside repair_antennas writes its congestion
# report there later, after global_route's own copy of the string has been
# freed: the antenna round of run eco-12 so wrote a file named by a stray
# control character in the working folder. Each name therefore lives in a
# global variable that this session never changes, and the global route
# reads that variable's own value.
set ::congestion_report_eco $reports/congestion_eco.rpt
set ::congestion_report_antenna $reports/congestion_eco_antenna.rpt
set slow ss_100C_1v60
set fast ff_n40C_1v95
set start [clock seconds]
set step_start $start

# Report the time of each step
proc step_done {name} {
    global step_start
    set now [clock seconds]
    puts "eco: $name took [expr {$now - $step_start}] s"
    set step_start $now
}

# Extract both corners
# The kit's maximum and minimum RC rules go with the slow and fast corners,
# as in the finish stage and in sign-off. Extraction rewrites the wires in
# memory, and the detailed router then reads some back as diagonal segments
# (DRT-1010, seen on a small routed block), so ahead of any routing it runs
# in a session of its own, started by this script with ECO_EXTRACT set, on
# every run: a SPEF kept from an earlier run was once read as the routed
# database's by its date, though an ECO had written it. The routed
# database's SPEF and the ECO's own keep names apart.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set spef_folder $::env(FLOW_BUILD)/eco
file mkdir $spef_folder
define_process_corner -ext_model_index 0 X
proc extract_corners {prefix} {
    global rules spef_folder slow fast
    foreach {corner rc} [list $slow max $fast min] {
        extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef_folder/${prefix}_$corner.spef
    }
}
if {[info exists ::env(ECO_EXTRACT)]} {
    extract_corners routed
    exit
}
proc read_corners {prefix} {
    global spef_folder slow fast
    foreach corner [list $slow $fast] {
        read_spef -corner $corner $spef_folder/${prefix}_$corner.spef
    }
}
foreach corner [list $slow $fast] {
    file delete $spef_folder/routed_$corner.spef $spef_folder/after_$corner.spef
}
puts "eco: extracting in a separate session"
exec env ECO_EXTRACT=1 openroad -threads [ord::thread_count] -no_init -exit [info script] \
    > $::env(FLOW_BUILD)/7_eco_extract.log 2>@1
read_corners routed
step_done "parasitics"

# List the clock leaves over the pin slew limit at tt
set leaves_list $spef_folder/clock_leaves.txt
file delete $leaves_list
exec env CLOCK_LEAVES=$leaves_list CLOCK_LEAVES_DB=$input \
    openroad -threads [ord::thread_count] -no_init -exit $::env(PROJECT_ROOT)/flow/clock_leaves.tcl \
    > $::env(FLOW_BUILD)/7_eco_clock_leaves_$eco_round.log 2>@1
puts "eco: [lindex [split [exec grep {^clock_leaves:} $::env(FLOW_BUILD)/7_eco_clock_leaves_$eco_round.log] \n] end]"
step_done "clock leaves"

# Remove fillers
# Repair and legalization need the free sites, and finish fills again.
remove_fillers

# Report the figures
# cap_pins_ss counts the macro outputs loaded above the share of their
# capacitance limit that the output buffers below take.
source $::env(PROJECT_ROOT)/flow/macro_repeaters.tcl
set output_share 0.97
# Functional mode holds scan_en at 0, which the flow frees for repair. Hold
# is also reported with scan_en free, which covers the shift paths.
proc report_figures {label} {
    global slow fast reports
    set free_hold_ff [sta::worst_slack -min -corner $fast]
    set free_hold_ss [sta::worst_slack -min -corner $slow]
    set_case_analysis 0 [get_ports scan_en]
    set slews $reports/slew_eco_$label.txt
    set slew_pins [count_slew_pins $slow $slews]
    report_check_types -max_capacitance -max_fanout -violators -scenes $slow >> $slews
    set figures [list \
        setup_wns_ss [sta::worst_slack -max -corner $slow] \
        setup_tns_ss [sta::total_negative_slack -max -corner $slow] \
        hold_wns_ff [sta::worst_slack -min -corner $fast] \
        hold_wns_ss [sta::worst_slack -min -corner $slow] \
        slew_pins_ss $slew_pins \
        cap_pins_ss [llength [loaded_macro_outputs $slow $::output_share]] \
        hold_wns_ff_scan_free $free_hold_ff \
        hold_wns_ss_scan_free $free_hold_ss]
    unset_case_analysis [get_ports scan_en]
    puts "eco: $label [join [lmap {key value} $figures { format "%s %.3f" $key $value }] {, }]"
    return $figures
}
set before [report_figures before]

# Record every instance and the pins of every routed net
proc instance_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc record_instances {} {
    set placed {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [instance_state $inst]
    }
    return $placed
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set placed [record_instances]
set pins_before {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && ![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Set the signal wires aside
# Repair builds its buffer trees from the global routes for any net that
# holds a wire, whatever the parasitics source. On the routed database those
# routes miss some pins, because the detailed router's pin access points put
# them in the next gcell (RSZ-0074 in eco-1), and without loaded routes the
# repair crashes. Each wire is therefore detached for repair and attached to
# its net again afterwards, unless the net changed.
set wires {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        $wire detach
        dict set wires [$net getName] $wire
    }
}
puts "eco: [dict size $wires] signal wires set aside"
step_done "record"

# Split the clock leaves over the pin slew limit
# The split edits the database directly, which leaves the estimator with
# invalid nets (EST-0104 in repair), so it goes ahead of the estimate below.
# The SPEF then still gives a split leaf its whole old wire, which the next
# extraction corrects.
source $::env(PROJECT_ROOT)/flow/clock_leaves.tcl
puts "eco: [hang_stray_registers] registers hung on a leaf"
puts "eco: [split_clock_leaves $leaves_list] clock leaves split or strengthened"
puts "eco: [quicken_read_clocks $slow $fast] macro clock cells quickened for the insertion delay limit"

# Time the extracted wires, and estimate the nets that repair changes
# The SPEF stays on every net that repair leaves alone. Reading it marks the
# parasitics as extracted, so the source is set back to placement, and the
# nets that repair changes are estimated from their Steiner trees.
estimate_parasitics -placement
read_corners routed
est::set_parasitics_src placement

# Legalize what changed since a record
# Unchanged cells are locked, so that only new and resized cells move. The
# tie cell keeps a free site on each side, since conb_1 next to some cells
# breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
proc legalize_changes {placed} {
    set unchanged {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [instance_state $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend unchanged $inst
        }
    }
    detailed_placement
    foreach inst $unchanged {
        $inst setPlacementStatus PLACED
    }
}
# Repeat the slow wires that run round a macro
# The placer's legalization runs once first: insert_buffer stopped with a
# floating-point fault in the detailed placer's macro test when no
# detailed_placement had run in the session. Every cell is locked then, so
# nothing moves.
legalize_changes $placed
set repeaters [macro_repeaters sky130_fd_sc_hd__buf_8 $reports/slew_eco_before.txt]
puts "eco: $repeaters macro repeaters"
puts "eco: [output_buffers sky130_fd_sc_hd__buf_4 $slow $output_share] output buffers"
# Repeat what the first round's repair and reroute left slow
if {$eco_round > 1} {
    set repeaters [path_repeaters sky130_fd_sc_hd__buf_8 $reports/slew_eco_before.txt]
    puts "eco: $repeaters path repeaters"
}
step_done "macro repeaters"

# Repair slew, setup and hold on the extracted wires
# Only pins over the limit on the extracted wires are repaired. With a
# slew margin of 25% in run eco-5, repair changed 1,685 nets, mostly by
# sizing loads up, and the rerouted wires into those larger inputs ended
# with 12 pins over the limit where the routed design had one.
repair_electrical -slew_margin 0 -cap_margin 0
step_done "repair_design"
repair_timing -setup -skip_last_gasp
step_done "repair_timing -setup"
repair_timing -hold -hold_margin 0.05
step_done "repair_timing -hold"

legalize_changes $placed
global_connect
step_done "legalize"

# Find the nets to route again
# These are the nets whose pins changed, moved or were resized, the new
# nets, and every net whose stored wire has an extended point. The detailed
# router misreads some of those kept wires: it stopped with DRT-1010 on 110
# of them in eco-1, and with DRT-1231 on net34730 (nine extended points) in
# eco-2 when they were kept. About 3% of the routed nets carry such a point.
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $placed [$inst getName]] || [dict get $placed [$inst getName]] ne [instance_state $inst]} {
            dict set changed $name $net
            break
        }
    }
}
# The nets that still hold a pin over the slew limit are routed again too,
# with their long met1 and met2 guides lifted to met3 and met4 once the
# global router has given them guides: repair judges a net's buffering by
# its Steiner estimate, and it left the DAC port net of run eco-8 with
# 0.517 ns on its extracted wire of 530 um on met1 and 284 um on met2.
set slew_after_repair $reports/slew_eco_repaired.txt
count_slew_pins $slow $slew_after_repair
set slow_nets [slow_nets $slew_after_repair]
foreach net $slow_nets {
    dict set changed [$net getName] $net
}
puts "eco: [llength $slow_nets] nets still over the slew limit on their estimates or extracted wires"
set repaired [dict size $changed]
# A later round keeps those wires: each round's reroute of about 1,800
# such nets made one new slow wire (runs eco-8 and eco-9), so a later round
# routes only what it changed, and a pin that the kept wires leave without
# an access point is dealt with as the detailed route meets it.
set decoder [odb::dbWireDecoder]
dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$eco_round > 1 || $net eq "NULL" || [dict exists $changed $name]} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            dict set changed $name $net
            break
        }
    }
}
puts "eco: [dict size $placed] cells before repair, [llength [$block getInsts]] after"
puts "eco: $repaired nets changed by repair or slow, [expr {[dict size $changed] - $repaired}] with extended points"

# Put the wires of unchanged nets back
set kept 0
dict for {name wire} $wires {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
        odb::dbWire_destroy $wire
    } else {
        $wire attach $net
        incr kept
    }
}
puts "eco: $kept wires kept"
step_done "find nets"

# Route the changed nets globally
# The global router routes only nets without a wire, and counts the wires
# of the others as used tracks, so each changed net also loses its old
# guides. The incremental mode is not used: it reroutes a net only when its
# pins moved while the mode was on, and repair must run before that, so it
# left the new nets without guides. The kept wires can fill a gcell past its
# adjusted capacity, so overflow is allowed here and the detailed router
# settles it.
dict for {name net} $changed {
    $net clearGuides
}
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -verbose -congestion_report_file $::congestion_report_eco
set unguided 0
dict for {name net} $changed {
    if {[llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    error "eco: $unguided of [dict size $changed] changed nets have no global route"
}
# In run eco-11 every other net routed again also had its met1 and met2
# guides over 100 um lifted (296 guides of 237 nets), and the longer met3
# and met4 pieces broke antenna rules on 135 nets, whose new diodes took
# three bank din0 nets to 0.51 to 0.56 ns; that rule was dropped.
set lifted 0
foreach net $slow_nets {
    incr lifted [lift_guides $net met1 14]
    incr lifted [lift_guides $net met2 14]
}
puts "eco: $lifted guides of the slow nets lifted"
step_done "global_route"

# Route in detail
set drc $reports/drc_eco.rpt
file delete $drc
# In a later round, a pin that the kept wires leave without an access point
# stops the router (DRT-1231, as on regs/counter[125] RESET_B when only
# net39393 lost its wire). The net of the pin that the log names then loses
# its wire too, and the router runs again, up to four times.
proc route_in_detail {drc} {
    global eco_round block
    set log $::env(FLOW_BUILD)/7_eco_round_$eco_round.log
    set tries 0
    while {[catch {detailed_route -output_drc $drc -verbose 1} message]} {
        if {$eco_round == 1 || ![string match *DRT-1231* $message] || [incr tries] > 4} {
            error $message
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read [open $log]]]
        if {[llength $pins] == 0} { error "eco: $message, but $log names no pin" }
        set name [string map {\\ ""} [lindex $pins end]]
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { error "eco: no instance for the pin $name of DRT-1231" }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco: the pin $name of DRT-1231 has no wired net" }
        odb::dbWire_destroy [$net getWire]
        puts "eco: DRT-1231 on $name, [$net getName] loses its wire, routing again"
    }
}
route_in_detail $drc
set markers [count_markers $drc]
step_done "detailed_route"
puts "eco: $markers DRC markers"

# Repair antennas on the detailed wires
# Each round places diodes and routes again, so it runs only on need.
# repair_antennas checks a diode's own padding only, and one stood beside a
# tie cell in eco-1 (DPL-0033). The diodes are therefore legalized again
# with the tie cell's padding, inside an incremental global route, so that
# the guides follow any diode that moves. The legalizer does not keep a
# locked tie cell's padding, so each new diode takes a site of padding of
# its own: on route-11's failed database a diode so padded moved one site
# away from the tie cell and the check passed. A net that breaks a rule though
# it already holds a diode is not repaired again (GRT-0243), and the
# detailed router keeps its wire: net39393 of route-8, with three diodes
# from global route, kept a met1 side-area ratio of 592.84 against 400
# through three rounds (run eco-6), and routed anew from its guides it took
# the same met1 piece (run eco-7), since its global route held a met1 guide
# of 131 um there. Such a net has its long met1 guides lifted to met3 or
# met2 (flow/lift_guides.tcl), loses its wire and is routed anew.
set antenna_report $reports/antennas_eco.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
set round 0
while {$antenna_nets > 0 && $round < 3} {
    incr round
    puts "eco: round $round of antenna repair on $antenna_nets nets"
    set breaking [lmap {line name} [regexp -all -inline -line {^Net: (\S+)} [read [open $antenna_report]]] { set name }]
    if {[llength $breaking] != $antenna_nets} {
        error "eco: read [llength $breaking] nets from $antenna_report, check_antennas counted $antenna_nets"
    }
    set with_diodes {}
    foreach name $breaking {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net eq "NULL"} { set net [$block findNet $name] }
        if {$net eq "NULL"} { error "eco: no net $name from $antenna_report" }
        foreach iterm [$net getITerms] {
            if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
                lappend with_diodes $net
                break
            }
        }
    }
    set placed [record_instances]
    grt::set_congestion_report_file $::congestion_report_antenna
    repair_antennas -ratio_margin 30
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] && [string match *diode* [[$inst getMaster] getName]]} { lappend diodes $inst }
    }
    if {[llength $diodes]} {
        set_placement_padding -instances [lmap inst $diodes {get_cells [string map {\\ ""} [$inst getName]]}] -left 1 -right 1
    }
    global_route -start_incremental
    legalize_changes $placed
    global_route -end_incremental -allow_congestion -congestion_report_file $::congestion_report_antenna
    global_connect
    set lifted 0
    foreach net $with_diodes {
        incr lifted [lift_guides $net met1 14]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: [llength $with_diodes] of them already held a diode and are routed anew, $lifted met1 guides lifted"
    route_in_detail $drc
    set markers [count_markers $drc]
    set antenna_nets [check_antennas -report_file $antenna_report]
    step_done "antenna round $round"
}
puts "eco: $markers DRC markers, $antenna_nets nets break antenna rules"

# Check, and save
# A failed check keeps its database apart for study and stops the stage.
set faults {}
if {$markers > 0} { lappend faults "$markers DRC markers" }
if {$antenna_nets > 0} { lappend faults "$antenna_nets nets break antenna rules" }
if {![design_is_routed -verbose]} { lappend faults "some nets are not routed" }
if {[catch {check_placement -verbose} message]} { lappend faults "check_placement: $message" }
if {[llength $faults] > 0} {
    write_db $::env(FLOW_BUILD)/7_eco_failed.odb
    error "eco: [join $faults {; }], database kept as 7_eco_failed.odb"
}
save_stage 7_eco
step_done "checks"

# Report the figures after the ECO
# The database is saved, so extraction can run in this session.
extract_corners after
read_corners after
set after [report_figures after]
set figures [open $reports/figures_eco_round_$eco_round.txt w]
puts $figures "eco_round $eco_round"
foreach {key value} $before {
    puts $figures "${key}_before [format %.3f $value]"
}
foreach {key value} $after {
    puts $figures "$key [format %.3f $value]"
}
puts $figures "nets_rerouted [dict size $changed]"
puts $figures "drc_markers $markers"
puts $figures "antenna_nets $antenna_nets"
puts $figures "antenna_rounds $round"
puts $figures "eco_minutes [expr {([clock seconds] - $start) / 60}]"
close $figures
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes $slow -group_path_count 10 -digits 3 > $reports/timing_eco_round_$eco_round.txt
report_checks -path_delay min -scenes $fast -group_path_count 10 -digits 3 >> $reports/timing_eco_round_$eco_round.txt
unset_case_analysis [get_ports scan_en]
step_done "figures"
puts [read [open $reports/figures_eco_round_$eco_round.txt]]

# Compare the figures
# Each figure must end clean, or no worse than before. A figure that got
# worse moves the database aside, so that finish never reads it. A later
# round then fails, and the round before it stands. A first round that ends
# worse leaves the routed database as the stage's result: in run lanes2-1 it
# mended setup and hold but added a slow pin on a clock net that repair
# leaves alone, and without a result the chain stopped short of sign-off.
# The copy takes the time of this run, since a copy that kept the routed
# database's date looked out of date to make, which ran the stage again.
# Pin counts that the next round mends by itself, with its output buffers
# and path repeaters, start that round instead while one is left: in
# lanes2-3 an antenna round routed the descriptor's dout1[31] anew with a
# diode and lifted guides, to 35.8 fF against its 27.56 fF limit, and the
# first round, clean in every other figure, was dropped for it.
set worse {}
set mended_next {}
foreach {key value} $after {
    set old [dict get $before $key]
    if {$key in {slew_pins_ss cap_pins_ss}} {
        set good [expr {$value == 0 || $value <= $old}]
    } else {
        set good [expr {$value >= 0 || $value >= $old}]
    }
    if {!$good} {
        set text "$key [format %.3f $value] (was [format %.3f $old])"
        if {$key in {slew_pins_ss cap_pins_ss} && $eco_round < $last_round} {
            lappend mended_next $text
        } else {
            lappend worse $text
        }
    }
}
if {[llength $worse] == 0 && [llength $mended_next] > 0} {
    puts "eco: round $eco_round ended worse in [join $mended_next {, }], which the next round mends"
} elseif {[llength $worse] > 0} {
    set worse [concat $worse $mended_next]
    file rename -force $::env(FLOW_BUILD)/7_eco.odb $::env(FLOW_BUILD)/7_eco_failed.odb
    if {$eco_round > 1} {
        error "eco: [join $worse {, }], database moved to 7_eco_failed.odb"
    }
    file copy -force $input $::env(FLOW_BUILD)/7_eco.odb
    file mtime $::env(FLOW_BUILD)/7_eco.odb [clock seconds]
    set kept [open $reports/figures_eco.txt w]
    puts $kept "eco_round 0"
    foreach {key value} $before {
        puts $kept "$key [format %.3f $value]"
    }
    close $kept
    puts "eco: WARNING: round 1 ended worse ([join $worse {, }]), moved to 7_eco_failed.odb;\
        the stage's result is the routed database [file tail $input]"
    exit 0
}
if {[llength $mended_next] == 0} {
    puts "eco: every figure clean or better than before"
}

# Start the next round while a figure is unclean
# The next round runs in a session of its own on this round's database,
# which is kept under the round's name, and writes 7_eco.odb in its turn.
# A round that fails or ends worse leaves the earlier round's database as
# the stage's result.
set unclean {}
foreach {key value} $after {
    if {$key in {slew_pins_ss cap_pins_ss} ? $value > 0 : $value < 0} {
        lappend unclean $key
    }
}
file copy -force $reports/figures_eco_round_$eco_round.txt $reports/figures_eco.txt
if {[llength $unclean] == 0} {
    puts "eco: every figure clean after round $eco_round"
} elseif {$eco_round < $last_round} {
    set next [expr {$eco_round + 1}]
    puts "eco: [join $unclean {, }] unclean after round $eco_round, starting round $next"
    set kept $::env(FLOW_BUILD)/7_eco_round_$eco_round.odb
    file rename -force $::env(FLOW_BUILD)/7_eco.odb $kept
    set ::env(ECO_ROUND) $next
    if {[catch {exec openroad -threads [ord::thread_count] -no_init -exit [info script] \
                    > $::env(FLOW_BUILD)/7_eco_round_$next.log 2>@1} message]} {
        file copy -force $kept $::env(FLOW_BUILD)/7_eco.odb
        file copy -force $reports/figures_eco_round_$eco_round.txt $reports/figures_eco.txt
        puts "eco: round $next failed or ended worse (7_eco_round_$next.log: [lindex [split $message \n] end]), the result is round $eco_round"
    } else {
        puts "eco: round $next ended, its log is 7_eco_round_$next.log"
    }
} else {
    puts "eco: [join $unclean {, }] still unclean after the last round, $eco_round"
}
