# Faulty copy of the placed floorplan

read_db $::env(FLOW_BUILD)/4_1_global.odb
set block [ord::get_db_block]

# Turn the descriptor macro by 90 degrees
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        puts "fault: [$inst getName] turned to R90"
    }
}

# Move the core reset to the north edge
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2000.0}]
place_pin -pin_name rst_core_n -layer met2 -location [list [expr {$middle + 100.23}] [expr {[$die yMax] / 1000.0}]] \
    -pin_size {0.3 0.8} -force_to_die_boundary
puts "fault: rst_core_n moved to the north edge"

# Narrow the first gap of the south row to 30 um
set lowest ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
    lassign [$inst getLocation] x y
    if {$lowest eq "" || $y < $lowest_y || ($y == $lowest_y && $x < $lowest_x)} {
        set lowest $inst
        set lowest_x $x
        set lowest_y $y
    }
}
$lowest setPlacementStatus PLACED
$lowest setLocation [expr {$lowest_x + 30000}] $lowest_y
puts "fault: [$lowest getName] moved 30 um east"

# Move one capture register of the first bank 300 um from its read edge
set bank [lindex [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" ? [$inst getName] : [continue]}
}]] 0]
set dout [[[$block findInst $bank] findITerm dout1\[0\]] getNet]
foreach load [$dout getITerms] {
    set flop [$load getInst]
    if {[$load isInputSignal] && [string match *df* [[$flop getMaster] getName]]} break
}
$flop setPlacementStatus PLACED
lassign [$flop getLocation] x y
$flop setLocation $x [expr {$y - 300000}]
puts "fault: [$flop getName] moved 300 um south"

file mkdir $::env(FLOW_BUILD)/fault
write_db $::env(FLOW_BUILD)/fault/4_1_global.odb
