# Setup paths of a routed layout at another clock period, by unit pair
# The layout keeps its clock tree and parasitics; only the constraints change.
# Inputs: PERIOD_LAYOUT (.odb), PERIOD_SPEF, PERIOD_SDC, PERIOD_REPORT (folder),
# PERIOD_MARGIN (ns, the slack below which a path is listed)
foreach name {PERIOD_LAYOUT PERIOD_SPEF PERIOD_SDC PERIOD_REPORT PERIOD_MARGIN} {
    if {![info exists ::env($name)]} {
        error "period_paths: $name not set"
    }
}
foreach input [list $::env(PERIOD_LAYOUT) $::env(PERIOD_SPEF) $::env(PERIOD_SDC)] {
    if {![file exists $input]} {
        error "period_paths: no $input"
    }
}
set margin $::env(PERIOD_MARGIN)
set report $::env(PERIOD_REPORT)
file mkdir $report

# Slow corner only, as the sign-off judges setup
source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(PERIOD_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(PERIOD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PERIOD_SPEF)

# Units: the first level of the instance name, lanes together
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set path [lindex [split $name /] 0]
    set unit [lindex [split $path .] 0]
    regsub {^g_lane\[\d+\]$} $unit g_lane unit
    if {[string first . $path] < 0} {
        return top
    }
    return $unit
}
proc clock_of {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_name $clock]
}

set worst [sta::worst_slack_cmd max]
puts [format "period_paths: worst setup slack %.3f ns, %s" [sta::time_sta_ui $worst] $::env(PERIOD_SDC)]

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $margin]
set listing [open $report/paths.tsv w]
puts $listing "slack\tfrom_clock\tto_clock\tfrom_unit\tto_unit\tstartpoint\tendpoint"
set count {}
set worst_of {}
set example {}
set total 0
foreach path $paths {
    set start [get_property $path startpoint]
    set stop [get_property $path endpoint]
    set launch [clock_of [get_property $path startpoint_clock]]
    set capture [clock_of [get_property $path endpoint_clock]]
    set slack [get_property $path slack]
    set key [format "%s -> %s (%s -> %s)" [unit_of $start] [unit_of $stop] $launch $capture]
    dict incr count $key
    incr total
    if {![dict exists $worst_of $key] || $slack < [dict get $worst_of $key]} {
        dict set worst_of $key $slack
        dict set example $key "[get_full_name $start] -> [get_full_name $stop]"
    }
    puts $listing [format "%.3f\t%s\t%s\t%s\t%s\t%s\t%s" $slack $launch $capture [unit_of $start] [unit_of $stop] \
        [get_full_name $start] [get_full_name $stop]]
}
close $listing

set table [open $report/unit_pairs.txt w]
puts $table [format "%-52s %7s %8s  %s" "from unit -> to unit (clocks)" paths worst "worst path"]
foreach key [lsort -command {apply {{a b} { expr {[dict get $::worst_of $a] < [dict get $::worst_of $b] ? -1 : 1} }}} [dict keys $worst_of]] {
    puts $table [format "%-52s %7d %8.3f  %s" $key [dict get $count $key] [dict get $worst_of $key] [dict get $example $key]]
}
close $table
puts "period_paths: $total endpoints under $margin ns in [dict size $count] unit pairs"

# Full reports of the worst path of each unit pair
proc pin_or_port {name} {
    if {[string first / $name] < 0} {
        return [get_ports $name]
    }
    return [get_pins $name]
}
set detail [open $report/worst_paths.txt w]
foreach key [dict keys $example] {
    lassign [split [dict get $example $key] " "] from - to
    puts $detail "### $key"
    sta::redirect_string_begin
    report_checks -path_delay max -from [pin_or_port $from] -to [pin_or_port $to] -format full_clock_expanded -fields {fanout cap slew} -digits 3
    puts $detail [sta::redirect_string_end]
}
close $detail
