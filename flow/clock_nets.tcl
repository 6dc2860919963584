# Clock network in the database, walked from the clock ports through
# buffers, inverters and clock gates
set clock_passes {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_1 sg13g2_dlygate*}

proc passes_clock {inst} {
    set name [[$inst getMaster] getName]
    foreach pattern $::clock_passes {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc clock_loads {net} {
    lmap pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set pin
    }
}

proc clock_nets {{ports {clk_core clk_cfg}}} {
    set block [ord::get_db_block]
    set queue [lmap port $ports { [$block findBTerm $port] getNet }]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found $net]} continue
        dict set found $net 1
        foreach pin [clock_loads $net] {
            set inst [$pin getInst]
            if {![passes_clock $inst]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# An antenna diode that routing put on a clock net is no sink
proc drives_clock_sink {net} {
    foreach pin [clock_loads $net] {
        set inst [$pin getInst]
        if {![passes_clock $inst] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            return 1
        }
    }
    return 0
}
