# Routed layout against the integration rules, in one sign-off mode
source flow/corners.tcl
set layout [expr {[info exists ::env(CHECK_ROUTED)] ? $::env(CHECK_ROUTED) : "$build/6_final.odb"}]
set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$build/6_final.spef"}]
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$build/6_final_drc.rpt"}]
set mode $::env(CHECK_MODE)
set failures 0

# Misses listed as open in signoff/pending under ssbv:NAME
set listed {}
set pending [open signoff/pending]
foreach line [split [read $pending] "\n"] {
    if {[regexp {^ssbv:(\S+)} $line -> name]} {
        lappend listed $name
    }
}
close $pending

proc check {name ok detail {open_as ""}} {
    set open [expr {!$ok && $open_as ne "" && $open_as in $::listed}]
    set verdict [expr {$ok ? "ok  " : ($open ? "OPEN" : "MISS")}]
    puts [format "check %-24s %s  %s" $name $verdict $detail]
    if {!$ok && !$open} {
        incr ::failures
    }
}

read_db $layout
set block [ord::get_db_block]

# Constraints of the mode: every object found, every endpoint timed
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC_DIR)/ssbv_$mode.sdc
set_propagated_clock [all_clocks]
set sdc_text [sta::redirect_string_end]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_text]
check sdc_$mode [expr {$sdc_warnings == 0}] "$sdc_warnings warnings while reading $::env(SDC_DIR)/ssbv_$mode.sdc"
if {$sdc_warnings > 0} {
    puts $sdc_text
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained {}
set unread {}
set counted 0
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unconstrained endpoints?\.$} $line -> - count]} {
        set counted $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        # An input port that drives nothing shows as an endpoint; the
        # structure check of the sign-off judges unread inputs
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            lappend unread $name
        } else {
            lappend unconstrained $name
        }
    } elseif {[string trim $line] ne ""} {
        puts "unparsed: $line"
        incr failures
    }
}
check parsed_endpoints [expr {$counted == [llength $unconstrained] + [llength $unread]}] "$counted unconstrained endpoints reported, [expr {[llength $unconstrained] + [llength $unread]}] listed"
check unconstrained_$mode [expr {[llength $unconstrained] == 0}] "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 9]; unread inputs left to the structure check: $unread"

# Slack at the slow and fast corners on the flow's extraction
if {![file exists $parasitics]} {
    check parasitics 0 "$parasitics missing"
} else {
    read_spef $parasitics
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    check setup_$mode [expr {$setup >= 0}] [format "worst setup slack %.3f ns" [sta::time_sta_ui $setup]] slack
    check hold_$mode [expr {$hold >= 0}] [format "worst hold slack %.3f ns" [sta::time_sta_ui $hold]] slack
}

if {$mode eq "func"} {
    # Macros: fixed, inside the core, in R0 or MX, apart from each other
    set core [$block getCoreArea]
    set boxes {}
    set bad {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
            && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || !$inside || [$inst getOrient] ni {R0 MX}} {
            lappend bad "[$inst getName] [$inst getPlacementStatus] [$inst getOrient]"
        }
        foreach other $boxes {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
                && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend bad "[$inst getName] overlaps another macro"
            }
        }
        lappend boxes $box
    }
    # One bank a lane, four ring macros and the work buffer
    if {[info exists ::env(LANES)] && [string is integer -strict $::env(LANES)]} {
        set expected [expr {$::env(LANES) + 5}]
    } else {
        set expected "unknown, LANES not set"
    }
    check macros [expr {[llength $boxes] == $expected && [llength $bad] == 0}] "[llength $boxes] macros ($expected), [llength $bad] misplaced $bad"

    # Supplies: every power and ground pin of every cell and macro on its net
    set unconnected {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    check supplies [expr {[llength $unconnected] == 0}] "[llength $unconnected] supply pins off VDD and VSS [lrange $unconnected 0 9]"

    # Signal nets: every net with two or more pins has routed wire
    set unrouted {}
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    check routed_nets [expr {$nets > 0 && [llength $unrouted] == 0}] "$nets nets with two or more pins, [llength $unrouted] without wire [lrange $unrouted 0 9]"

    # Router violations, from the router's own check of the final layout
    if {![file exists $drc_report]} {
        check router_drc 0 "$drc_report missing"
    } else {
        set report [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
        check router_drc [expr {$violations == 0}] "$violations violations in $drc_report"
    }
}

puts [expr {$failures == 0 ? "PASS check_route $mode" : "FAIL check_route $mode: $failures misses"}]
exit [expr {$failures == 0 ? 0 : 1}]
