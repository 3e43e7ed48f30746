# Hold area fault case

# Copy the clock tree stage with extra hold cells
# The cells are named as repair_timing -hold names its buffers and left
# unplaced and unconnected, which is enough for an area check. They add
# 10% of the standard-cell area, so the copy must fail the 8% limit.
set source $::env(FLOW_BUILD)/5_cts.odb
set copy $::env(FLOW_BUILD)/fault/5_cts.odb
puts "hold_area_fault: reading $source"
read_db $source
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Measure the standard cells
set cell_area 0.0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [string match *__fill_* [$cell getName]] || [string match *__decap_* [$cell getName]]} continue
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / 1e6}]
}

# Add the hold cells
set cell [expr {[$master getWidth] * [$master getHeight] / 1e6}]
set count [expr {int(ceil(0.10 * $cell_area / $cell))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master hold[expr {900000000 + $i}]
}
puts "hold_area_fault: added $count cells of [format %.0f [expr {$count * $cell}]] um2 to [format %.0f $cell_area] um2"

file mkdir [file dirname $copy]
write_db $copy
puts "hold_area_fault: wrote $copy"
