# Faulty scan chains for the chain rules

set build $::env(FLOW_BUILD)
read_db $build/4_2_stitch.odb
set block [ord::get_db_block]

# Read the chains
set chains {}
set file [open $build/reports/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) } $line -> index]} {
        set chain $index
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "scan_fault: no flop $name" }
        dict lappend chains $chain $inst
    }
}
close $file
if {[dict size $chains] != 8} { error "scan_fault: [dict size $chains] chains in the report, not 8" }

# Connect a flop's SCD to a net
proc feed {inst net} {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
}
proc q_net {inst} {
    return [[$inst findITerm Q] getNet]
}

# Move a clk_stor flop into chain 0
# The flop leaves the middle of chain 5 and enters chain 0 between two
# clk_core flops.
set storage [dict get $chains 5]
set middle [expr {[llength $storage] / 2}]
set moved [lindex $storage $middle]
feed [lindex $storage $middle+1] [q_net [lindex $storage $middle-1]]
set core [dict get $chains 0]
set middle [expr {[llength $core] / 2}]
feed $moved [q_net [lindex $core $middle]]
feed [lindex $core $middle+1] [q_net $moved]
puts "scan_fault: [$moved getName] moved from chain 5 into chain 0"

# End chain 6 on a synchronizer's first stage
# The first stage is a flop of a rob_sync or rob_reset_sync instance whose
# D does not come from a flop of the same instance.
set dac [dict get $chains 6]
set first ""
foreach module_inst [$block getModInsts] {
    if {![regexp {^rob_(reset_)?sync\M} [[$module_inst getMaster] getName]]} continue
    set prefix "[$module_inst getHierarchicalName]/"
    set members [lmap inst $dac { expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]} }]
    foreach inst $members {
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] ni $members} { set first $inst }
    }
}
if {$first eq ""} { error "scan_fault: no synchronizer first stage in chain 6" }
set position [lsearch $dac $first]
if {$position == [llength $dac] - 1} { error "scan_fault: chain 6 already ends on [$first getName]" }
set before [expr {$position ? [q_net [lindex $dac $position-1]] : [[$first findITerm SCD] getNet]}]
feed [lindex $dac $position+1] $before
feed $first [q_net [lindex $dac end]]
set output [[[$block findBTerm {scan_out[6]}] getNet] getFirstOutput]
set input [[$output getInst] findITerm A]
$input disconnect
$input connect [q_net $first]
puts "scan_fault: chain 6 ends on [$first getName]"

file mkdir $build/scan_fault
write_db $build/scan_fault/4_2_stitch.odb
puts "scan_fault: wrote $build/scan_fault/4_2_stitch.odb"
