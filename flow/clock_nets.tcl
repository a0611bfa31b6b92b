# Clock nets by level, shared by the clock stage and the clock checks

# Input pins on a net, antenna diodes left out
proc loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend found $pin
        }
    }
    return $found
}

# Nets above the leaf buffers: from a clock net down through the nets whose
# loads are all buffers or inverters
proc nets_above_leaves {net} {
    set pins [loads $net]
    foreach pin $pins {
        set cell [get_cells [[$pin getInst] getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
            return {}
        }
    }
    set found [list $net]
    foreach pin $pins {
        foreach output [[$pin getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[nets_above_leaves [$output getNet]]
            }
        }
    }
    return $found
}

# The trunk: nets above the leaf buffers of every clock, from its port
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend trunk {*}[nets_above_leaves [[$block findBTerm [get_full_name $source]] getNet]]
        }
    }
    return $trunk
}
