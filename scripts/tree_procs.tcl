# Mudgee-ROB clock tree procedures for the report scripts, the skew check and the ECO

# Name a pin as the timer does
proc pin_name {iterm} {
    return [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tell the tree's cells and the clock gates from the sinks
proc is_tree_cell {inst} {
    return [string match sky130_fd_sc_hd__clk* [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
    return [string match sky130_fd_sc_hd__*lclkp* [[$inst getMaster] getName]]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Collect the registers below a clock net
# A clock gate's registers count as its own, as the tree stage takes them.
proc registers_below {net} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {[is_tree_cell $inst]} {
            lappend found {*}[registers_below [output_net $inst]]
        } elseif {[[$inst getMaster] isSequential]} {
            lappend found $iterm
        }
    }
    return $found
}

# Registers that take a macro's read data, with the pins they take it on
# The data pins of each port are followed through buffers.
proc read_registers {macro port} {
    set found {}
    set nets {}
    foreach iterm [$macro getITerms] {
        if {[string match dout${port}* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found [get_pins [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"]]
            } elseif {[string match sky130_fd_sc_hd__*buf* [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Load one corner and a database as the skew check does
proc load_corner {corner cell_lib sram_masters database} {
    define_corners $corner
    read_liberty -corner $corner $cell_lib
    foreach master $sram_masters {
        read_liberty -corner $corner $::env(MACRO_VIEWS)/$master.lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
