# Mudgee-ROB hold buffer area

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_BUILD)/5_cts.odb"}]
if {![file readable $database]} {
    puts "check_hold_area: FAIL cannot read $database"
    exit 1
}
puts "check_hold_area: database $database"
read_db $database
set block [ord::get_db_block]
set limit 8.0

# Sort the cells
# A hold cell is one that repair_timing -hold inserted, which it names
# hold followed by a number, under the hierarchy of the pin it mends. The
# project's own ECOs name theirs eco_hold followed by a number. Fill and
# decap cells are no standard-cell area, and taps are.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match *__fill_* $name] || [string match *__decap_* $name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp {(^|/)(eco_)?hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

# Judge
if {!$cell_count || !$hold_count} {
    puts "check_hold_area: FAIL found $cell_count standard cells and $hold_count hold cells, so there is nothing to judge"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "check_hold_area: %d hold cells, %.0f um2 of %.0f um2 in %d standard cells, %.2f%%, at most %.1f%%" \
    $hold_count $hold_area $cell_area $cell_count $share $limit]
if {$share > $limit} {
    puts "check_hold_area: FAIL"
    exit 1
}
puts "check_hold_area: PASS"
exit 0
