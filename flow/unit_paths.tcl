# Late paths by unit, for the RTL owners
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    set unit [lindex [split [lindex [split $name /] 0] .] 0]
    if {[string first . [lindex [split $name /] 0]] < 0} {
        return top
    }
    return $unit
}

set worst {}
set count {}
set example {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.5] {
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set key "[unit_of $start] -> [unit_of $stop]"
    set slack [get_property $end slack]
    dict incr count $key
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
        dict set example $key "[get_full_name $start] -> [get_full_name $stop]"
    }
}
set output [open $unit_paths_report w]
puts $output [format "%-32s %8s %8s  %s" "from unit -> to unit" paths worst "worst path"]
foreach key [lsort -command {apply {{a b} { expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1} }}} [dict keys $worst]] {
    puts $output [format "%-32s %8d %8.3f  %s" $key [dict get $count $key] [dict get $worst $key] [dict get $example $key]]
}
close $output
