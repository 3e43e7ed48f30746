# Mudgee-ROB checks after global placement

source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(FLOW_BUILD)/4_1_global.odb

set failures 0
proc fail {message} {
    global failures
    puts "flow-ci: FAIL $message"
    incr failures
}

# Record every query that matches nothing and every timing exception
# The SDC is read through wrappers, so that each exception can be traced to
# the paths it covers afterwards.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [linsert $args 0 matched_COMMAND]]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}
set exceptions {}
foreach command {set_max_delay set_false_path} {
    rename $command recorded_$command
    proc $command {args} [string map [list COMMAND $command] {
        set from [lsearch -exact $args -from]
        set to [lsearch -exact $args -to]
        lappend ::exceptions [list COMMAND \
            [expr {$from < 0 ? {} : [lindex $args [expr {$from + 1}]]}] \
            [expr {$to < 0 ? {} : [lindex $args [expr {$to + 1}]]}]]
        return [uplevel 1 [linsert $args 0 recorded_COMMAND]]
    }]
}

# Read one mode
set mode $::env(CHECK_MODE)
puts "flow-ci: reading constraints/$mode.sdc"
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Constraints that match nothing
foreach query $unmatched {
    fail "$mode: '$query' matches nothing"
}

# Exceptions that cover no path
foreach exception $exceptions {
    lassign $exception command from to
    set range {}
    if {$from ne ""} { lappend range -from $from }
    if {$to ne ""} { lappend range -to $to }
    if {![llength [find_timing_paths -path_delay max {*}$range]]} {
        set names [lmap object [concat $from $to] { get_name $object }]
        fail "$mode: $command from and to {$names} covers no path"
    }
}
puts "flow-ci: $mode, [llength $exceptions] exceptions traced"

# Unconstrained endpoints
# check_setup also lists an endpoint whose only constraint is a path delay
# exception, such as a reset port that test mode passes to a flop's D in
# shift, so each listed pin is kept only if no max-delay path reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed 0
set unconstrained {}
set by_exception {}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed]} {
    foreach line [lrange [split $text \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set pin [matched_get_pins -quiet $name]
        if {![llength $pin]} {
            fail "$mode: unconstrained endpoint '$name' is not a pin"
            continue
        }
        set ends [find_timing_paths -path_delay max -to $pin]
        if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
            lappend by_exception $name
        } else {
            lappend unconstrained $name
        }
    }
    if {[llength $unconstrained] + [llength $by_exception] != $listed} {
        fail "$mode: check_setup counts $listed unconstrained endpoints, [llength $unconstrained] + [llength $by_exception] read"
    }
}
if {[llength $unconstrained]} {
    fail "$mode: [llength $unconstrained] unconstrained endpoints"
    puts "  [join $unconstrained "\n  "]"
} else {
    puts "flow-ci: $mode, no unconstrained endpoint ([llength $by_exception] held by a path delay exception alone)"
    foreach name $by_exception { puts "  $name" }
}

# Check the macros are legal
# Inside the core, on the manufacturing grid, firmly placed, never turned by
# 90 degrees, and clear of one another.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "flow-ci: [llength $macros] macros checked"

# Check the supplies
# Every power and ground pin is on VDD or VSS. The grid itself is checked
# where it is built, since unlegalized cells sit off the rails here.
set supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
        incr supplies
    }
}
puts "flow-ci: $supplies supply pins checked"

if {$failures} {
    puts "flow-ci: $failures failures"
    exit 1
}
puts "flow-ci: PASS ($mode)"
