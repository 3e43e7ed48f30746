# Mudgee-ROB clock skew and schedule check

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "  pass  $message"
    } else {
        puts "  FAIL  $message"
        incr failures
    }
}
proc stop {message} {
    puts "check_skew: FAIL $message"
    exit 1
}
source [file join [file dirname [file normalize [info script]]] tree_procs.tcl]

# Settings
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}} {
    stop "CORNER must be ss_100C_1v60, ff_n40C_1v95 or tt_025C_1v80"
}
set corner $::env(CORNER)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/5_cts.odb"}]
set schedule_path [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "$::env(PROJECT_ROOT)/constraints/skew_schedule.tsv"}]
foreach path [list $database $schedule_path] {
    if {![file readable $path]} { stop "cannot read $path" }
}
puts "check_skew: corner $corner, database $database"
puts "check_skew: schedule $schedule_path"

# Limits
set insertion_limit 3.5
set skew_limits {clk_core 0.7 clk_stor 0.6 clk_dac 0.6 clk_reg 0.6}
set offset_tolerance 0.25
set schedule_limit 1.5
set hold_uncertainty 0.05
set slew_limit 0.150

# Load one corner
define_corners $corner
read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner $corner $::env(MACRO_VIEWS)/$master.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Price clock wires as routed met3 and met4
# The clock tree stage uses the same values. Placement estimates with them
# met the mean clock arrival of the extracted route-1 design within 2 ps at
# ss and ff, where the platform's met3 value was 0.13 to 0.18 ns late.
set clock_wires {ss_100C_1v60 {1.86e-4 1.752e-4} tt_025C_1v80 {1.62e-4 1.63e-4} ff_n40C_1v95 {1.41e-4 1.460e-4}}
lassign [dict get $clock_wires $corner] clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted, from $::env(SPEF)"
} elseif {[info exists ::env(CHECK_GLOBAL_ROUTE)] && $::env(CHECK_GLOBAL_ROUTE) eq "1"} {
    set_routing_layers -signal met1-met4 -clock met3-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "estimated from a global route in this session"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "check_skew: parasitics $parasitics"

# Clock arrivals of a rising edge at a pin, in ns
# Returns {clock {early late}} for each clock whose rising edge reaches the
# pin without inversion.
proc arrivals {pin} {
    get_property $pin arrival_max_rise
    get_property $pin arrival_min_rise
    set found {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
                set time [expr {[$path arrival] * 1e9}]
                if {[dict exists $found $clock $side]} {
                    set time [expr {$side eq "min" ? min($time, [dict get $found $clock $side]) : max($time, [dict get $found $clock $side])}]
                }
                dict set found $clock $side $time
            }
            $paths finish
        }
    }
    return $found
}

# Read the schedule
# Each line names a group, a query of pin globs, an offset and a reason.
puts "schedule"
set table [open $schedule_path]
set header [split [gets $table] \t]
if {$header ne {group query offset_ns reason}} { stop "schedule header is not group, query, offset_ns, reason" }
set groups {}
set offsets {}
set line_number 1
while {[gets $table line] >= 0} {
    incr line_number
    if {[string trim $line] eq ""} continue
    set fields [split $line \t]
    lassign $fields group query offset reason
    if {[llength $fields] != 4 || ![string is double -strict $offset] || $reason eq "" || [dict exists $groups $group]} {
        stop "schedule line $line_number is not a new group with a query, an offset and a reason"
    }
    set pins [get_pins -quiet $query]
    if {![llength $pins]} { stop "query of $group matches no pin: $query" }
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $offsets $name]} { stop "$name is in two groups" }
        dict set offsets $name $offset
    }
    dict set groups $group [list $query $offset $reason $pins]
    puts [format "  %-12s %+.3f ns  %3d pins  %s" $group $offset [llength $pins] $query]
}
close $table
if {![dict size $groups]} { stop "schedule has no group" }

# Sinks of each clock
# Registers, less the clock gates, and every scheduled pin.
set sinks {}
foreach clock {clk_core clk_stor clk_dac clk_reg} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *lclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set sinks [get_full_name $pin] $pin
    }
}
dict for {group found} $groups {
    foreach pin [lindex $found 3] { dict set sinks [get_full_name $pin] $pin }
}

# Clock pin slew at the typical corner
# Only tt has a slew limit, and the other figures are judged at ss and ff,
# so a tt run ends here. The clock gates' own clock pins count too.
if {$corner eq "tt_025C_1v80"} {
    puts "slew"
    set worst {0.0 none}
    set count 0
    foreach clock {clk_core clk_stor clk_dac clk_reg} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
            incr count
        }
    }
    dict for {name pin} $sinks {
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        if {$slew > [lindex $worst 0]} { set worst [list $slew $name] }
    }
    if {!$count} { check 0 "no register clock pin found" }
    check [expr {[lindex $worst 0] <= $slew_limit}] [format "clock pin slew %.3f ns at %s, at most %.3f (%d register clock pins and the scheduled pins)" \
        {*}$worst $slew_limit $count]
    if {$failures} {
        puts "check_skew: FAIL, $failures failures at $corner"
        exit 1
    }
    puts "check_skew: PASS at $corner"
    exit 0
}

# Arrival of every sink
set nominal {}
set offset_of {}
set early {}
set late {}
dict for {name pin} $sinks {
    set found [arrivals $pin]
    if {[dict size $found] != 1} { stop "$name has [dict size $found] clock arrivals, not one" }
    dict for {clock times} $found {
        if {![dict exists $times min] || ![dict exists $times max]} { stop "$name has no early or late arrival" }
        set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
        dict set nominal $clock $name [expr {([dict get $times min] + [dict get $times max]) / 2}]
        dict set early $name [dict get $times min]
        dict set late $clock $name [dict get $times max]
        dict set offset_of $name $offset
    }
}
puts "check_skew: [dict size $sinks] sinks with arrivals"

# Insertion delay and unscheduled skew
# Insertion delay is the latest late arrival, and skew the spread of the
# nominal arrivals (midway between early and late) less each offset.
puts "clocks"
foreach clock {clk_core clk_stor clk_dac clk_reg} {
    if {![dict exists $nominal $clock]} { check 0 "$clock reaches no sink"; continue }
    set insertion [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]]
    set adjusted [dict values [dict map {name time} [dict get $nominal $clock] {expr {$time - [dict get $offset_of $name]}}]]
    set skew [expr {[tcl::mathfunc::max {*}$adjusted] - [tcl::mathfunc::min {*}$adjusted]}]
    set count [dict size [dict get $nominal $clock]]
    check [expr {$insertion <= $insertion_limit}] [format "%-8s insertion delay %.3f ns, at most %.1f (%d sinks)" $clock $insertion $insertion_limit $count]
    set limit [dict get $skew_limits $clock]
    check [expr {$skew <= $limit}] [format "%-8s unscheduled skew %.3f ns, at most %.1f" $clock $skew $limit]
}

# Group offsets
# The reference is the mean nominal arrival of the clk_core registers that
# are in no group.
puts "groups"
set reference {}
dict for {name time} [dict get $nominal clk_core] {
    if {![dict exists $offsets $name]} { lappend reference $time }
}
if {![llength $reference]} { stop "no ordinary clk_core register to measure offsets from" }
set reference_mean [expr {[tcl::mathop::+ {*}$reference] / [llength $reference]}]
set report_path [file dirname $database]/reports/[file rootname [file tail $schedule_path]]_$corner.tsv
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "group\tsinks\toffset_ns\tlatency_ns\tachieved_offset_ns\treason"
puts $report [format "ordinary clk_core registers\t%d\t0\t%.3f\t0\treference for the offsets" [llength $reference] $reference_mean]
set achieved_groups {}
dict for {group found} $groups {
    lassign $found query offset reason pins
    set times {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $nominal clk_core $name]} { stop "$name of $group is not clocked by clk_core" }
        lappend times [dict get $nominal clk_core $name]
    }
    set latency [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set achieved [expr {$latency - $reference_mean}]
    check [expr {abs($offset) <= $schedule_limit}] [format "%-12s schedule %+.3f ns, within %.1f of nominal" $group $offset $schedule_limit]
    check [expr {abs($achieved - $offset) <= $offset_tolerance}] \
        [format "%-12s achieved %+.3f ns (latency %.3f), schedule %+.3f, within %.2f" $group $achieved $latency $offset $offset_tolerance]
    puts $report [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%s" $group [llength $pins] $offset $latency $achieved $reason]
    dict set achieved_groups $group [list $query [llength $pins] $offset $latency $achieved]
}
close $report
puts "check_skew: group table written to $report_path"

# Capture rule
# The latest capture clock, plus the register's hold time (counted as zero
# when negative) and the hold uncertainty, comes before the earliest clock
# of the port that launched the data.
puts "capture"
set captured 0
set capture_margins {}
foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach port {0 1} {
        set data_pins [read_registers $macro $port]
        if {![llength $data_pins]} continue
        set clock_pin [get_pins [string map {\\ ""} [$macro getName]]/clk$port]
        set clock_name [get_full_name $clock_pin]
        if {![dict exists $early $clock_name]} { stop "$clock_name has no arrival" }
        set worst ""
        foreach data_pin $data_pins {
            set register [get_cells -of_objects $data_pin]
            set register_clock [get_full_name [get_pins -of_objects $register -filter "is_register_clock == 1"]]
            if {![dict exists $late clk_core $register_clock]} { stop "$register_clock has no clk_core arrival" }
            set ends [find_timing_paths -path_delay min -to $data_pin -group_path_count 1]
            if {![llength $ends]} { stop "no hold check at [get_full_name $data_pin]" }
            set hold [expr {max(0.0, [[lindex $ends 0] margin] * 1e9)}]
            set margin [expr {[dict get $early $clock_name] - [dict get $late clk_core $register_clock] - $hold - $hold_uncertainty}]
            if {$worst eq "" || $margin < [lindex $worst 0]} { set worst [list $margin $register_clock] }
            incr captured
        }
        lassign $worst margin register_clock
        dict set capture_margins $clock_name [list $margin [llength $data_pins]]
        check [expr {$margin > 0}] [format "%-36s %3d registers, worst margin %+.3f ns at %s" $clock_name [llength $data_pins] $margin $register_clock]
    }
}
if {!$captured} { check 0 "no register takes macro read data" }
set macro_count [llength [lsearch -all -inline [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] isBlock}] 1]]
check [expr {[dict size $capture_margins] >= $macro_count}] \
    [format "capture rule checked on %d read clocks of %d macros" [dict size $capture_margins] $macro_count]

# Table of achieved figures
# Written where SKEW_TABLE names a file, for the documents to include.
if {[info exists ::env(SKEW_TABLE)] && $::env(SKEW_TABLE) ne ""} {
    file mkdir [file dirname $::env(SKEW_TABLE)]
    set table [open $::env(SKEW_TABLE) w]
    puts $table "# scripts/check_skew.tcl at $corner on $database, parasitics $parasitics"
    puts $table "corner\titem\tquery\tsinks\tscheduled_offset_ns\tlatency_ns\tachieved_offset_ns\tcapture_margin_ns"
    puts $table [format "%s\tordinary clk_core registers\tclk_core registers in no group\t%d\t0\t%.3f\t0\t-" \
        $corner [llength $reference] $reference_mean]
    dict for {group figures} $achieved_groups {
        lassign $figures query count offset latency achieved
        puts $table [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t-" $corner $group $query $count $offset $latency $achieved]
    }
    dict for {pin figures} $capture_margins {
        lassign $figures margin count
        set latency [expr {[dict exists $nominal clk_core $pin] ? [dict get $nominal clk_core $pin] : [dict get $early $pin]}]
        puts $table [format "%s\t%s\tcapture rule\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $corner $pin $count \
            [dict get $offset_of $pin] $latency [expr {$latency - $reference_mean}] $margin]
    }
    close $table
    puts "check_skew: table of achieved figures written to $::env(SKEW_TABLE)"
}

# Verdict
if {$failures} {
    puts "check_skew: FAIL, $failures failures at $corner"
    exit 1
}
puts "check_skew: PASS at $corner"
exit 0
