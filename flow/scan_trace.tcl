# Tracing of clocks and data for the scan chains
# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            set pin [$inst findITerm A]
        }
        if {$pin eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The register or port that drives a net, through buffers and inverters
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach port [$net getBTerms] {
            return port
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set net [[$inst findITerm A] getNet]
                break
            }
            return $inst
        }
    }
    return ""
}

# A synchronizer's first stage takes its data from a port or from the other
# clock domain; no chain may end on one, since its output must feed nothing
# but the next stage.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set source [data_source $net]
    if {$source eq "port"} {
        return 1
    }
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
        return 0
    }
    return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}


# The pins that a net reaches through buffers and inverters, and the nets of
# that tree
proc tree_loads {net} {
    set loads {}
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $nets]
}
