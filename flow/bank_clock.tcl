# Bank clocks ahead of their read registers
# Each 256x32 bank's clock pin must see the edge BANK_CLOCK_LEAD ns before each
# of its read registers does, at the slow corner, with the late derate on the
# bank's branch, the early derate on the register's and the shared branch's
# pessimism taken back. Each bank may leave the net that the tree gave it for
# one beside its read registers: the leaf net of a read register, or the net
# one or two levels above it. Of these and its own, among the nets with room
# under the fanout limit, the bank takes the one with the latest edge that
# still gives the lead, or, where none does, the one with the largest lead.
# The latest such net keeps the bank closest to the tree's latency, so that
# it widens the skew over registers and macros the least. Where the bank would
# still stand more than BANK_CLOCK_SPREAD ns below the tree's latest register,
# the leaves of its read registers get a strong buffer at their head, which
# takes them a stage later, and the bank chooses again. The read registers'
# paths have room for it. A leaf buffer that a bank leaves without loads is
# removed.
set lead_target $::env(BANK_CLOCK_LEAD)
set spread_limit $::env(BANK_CLOCK_SPREAD)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Lead of the bank's clock over one read register, on its worst read path.
# The database's names keep the escapes that the timer's patterns need; the
# report prints them without.
proc register_lead {bank register} {
    set printed [string map {\\ ""} $bank]
    sta::redirect_string_begin
    report_checks -path_delay max -through [get_pins "$bank/A_DOUT*"] -to [get_pins -of_objects $register -filter "name == D"] \
        -corner slow -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]
    set launch ""
    set capture ""
    set crpr 0.0
    set section launch
    foreach line [split $text "\n"] {
        if {[regexp {data arrival time} $line]} {
            set section capture
        } elseif {$section eq "launch" && [string first "$printed/A_CLK" $line] >= 0 && [regexp {(-?\d+\.\d+)\s+[\^v]\s} $line -> time]} {
            set launch $time
        } elseif {$section eq "capture" && [regexp {(-?\d+\.\d+)\s+[\^v]\s+\S+/CLK\s} $line -> time]} {
            set capture $time
        } elseif {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism} $line -> value -]} {
            set crpr $value
        }
    }
    if {$launch eq "" || $capture eq ""} {
        error "bank clocks: no read path from $printed to [get_full_name $register]"
    }
    return [expr {$capture - [get_property [get_clocks clk_core] period] + $crpr - $launch}]
}

# Leads of all read registers of a bank
proc bank_leads {bank registers} {
    set leads {}
    foreach register $registers {
        dict set leads $register [register_lead $bank $register]
    }
    return $leads
}
proc least {leads} {
    return [tcl::mathfunc::min {*}[dict values $leads]]
}

# Net that drives the buffer which drives a net, or NULL
proc net_above {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
        return NULL
    }
    return [$input getNet]
}

# The net for a bank: of its own net, the read registers' leaves and the nets
# one and two levels above them, with room under the fanout limit, the latest
# that gives the lead, or the one with the largest lead. Returns the net and
# the bank's former net, and leaves the pin unconnected.
proc choose_net {inst registers} {
    set bank [$inst getName]
    set bank_pin [$inst findITerm A_CLK]
    set own [$bank_pin getNet]
    $bank_pin disconnect
    set candidates [list $own]
    foreach register $registers {
        set net [[[sta::sta_to_db_inst $register] findITerm CLK] getNet]
        for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
            if {$net ni $candidates && [llength [$net getITerms]] < 9} {
                lappend candidates $net
            }
            set net [net_above $net]
        }
    }
    if {[llength $candidates] == 0} {
        error "bank clocks: no net with room beside the read registers of [string map {\\ ""} $bank]"
    }
    set best ""
    set best_lead ""
    set best_arrival ""
    foreach net $candidates {
        $bank_pin connect $net
        estimate_parasitics -placement
        set lead [least [bank_leads $bank $registers]]
        set arrival [get_property [get_pins "$bank/A_CLK"] arrival_max_rise]
        $bank_pin disconnect
        set meets [expr {$lead >= $::lead_target}]
        if {$best eq ""
            || ($meets && ($best_lead < $::lead_target || $arrival > $best_arrival))
            || (!$meets && $best_lead < $::lead_target && $lead > $best_lead)} {
            set best $net
            set best_lead $lead
            set best_arrival $arrival
        }
    }
    return [list $best $own [llength $candidates]]
}

set arrivals [lsort -real [lmap pin [all_registers -clock clk_core -clock_pins] { get_property $pin arrival_max_rise }]]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set latest [lindex $arrivals end]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
        lappend banks $inst
    }
}
set left {}
foreach inst $banks {
    set bank [$inst getName]
    set bank_pin [$inst findITerm A_CLK]
    set prefix [string range $bank 0 [expr {[string last .u_bank. $bank] - 1}]]
    set registers [get_cells -filter "is_sequential == 1" "$prefix.bank_rdata*"]

    lassign [choose_net $inst $registers] best own count
    $bank_pin connect $best
    estimate_parasitics -placement

    # A bank that would stand more than BANK_CLOCK_SPREAD ns below the tree's
    # latest register widens the skew over registers and macros too far. The
    # leaves of its read registers then get one strong buffer at their head,
    # which takes them later by about a stage, and the bank chooses again.
    set slowed 0
    if {$latest - [get_property [get_pins "$bank/A_CLK"] arrival_max_rise] > $spread_limit} {
        $bank_pin disconnect
        set leaves {}
        foreach register $registers {
            set leaf [[[sta::sta_to_db_inst $register] findITerm CLK] getNet]
            if {$leaf ni $leaves} {
                lappend leaves $leaf
            }
        }
        foreach leaf $leaves {
            insert_buffer -net [get_nets [$leaf getName]] -buffer_cell sg13g2_buf_8 \
                -buffer_name read_leaf_delay -net_name read_leaf_net
        }
        $bank_pin connect $best
        estimate_parasitics -placement
        lassign [choose_net $inst $registers] best - count
        set slowed [llength $leaves]
    }
    $bank_pin connect $best

    if {$best ne $own && $own ni $left} {
        lappend left $own
    }
    estimate_parasitics -placement

    set leads [bank_leads $bank $registers]

    puts [format "clock: %s on %s of %d candidates, %d read leaves slowed, lead %+.3f ns, clock pin at %.3f ns" \
        [string map {\\ ""} $bank] [$best getName] $count $slowed [least $leads] \
        [get_property [get_pins "$bank/A_CLK"] arrival_max_rise]]
}

# Leaf buffers that only a bank loaded
set removed 0
foreach net $left {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts [format "clock: %d leaf buffers without loads removed; registers from %.3f to %.3f ns, median %.3f ns" \
    $removed [lindex $arrivals 0] $latest $median]
