# Cells of a flat netlist by unit, from the first level of their instance names
lassign $argv netlist liberty
set area {}
set input [open $liberty]
while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line - cell]} {
        set current $cell
    } elseif {[regexp {^\s*area\s*:\s*([0-9.]+)} $line - value] && [info exists current]} {
        dict set area $current $value
        unset current
    }
}
close $input

set units {}
set input [open $netlist]
while {[gets $input line] >= 0} {
    if {![regexp {^\s+(sg13g2_\w+)\s+\\?(\S+)\s+\($} $line - cell name]} continue
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0} {
        set unit top
    }
    regsub {\[\d+\]$} $unit {[*]} unit
    set kind other
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
        set kind buffers
    } elseif {[regexp {^sg13g2_s?dfr} $cell]} {
        set kind flops
    } elseif {[regexp {^sg13g2_(tiehi|tielo)} $cell]} {
        set kind ties
    }
    dict incr units $unit.$kind
    dict incr units $unit.cells
    if {$kind ne "buffers" && $kind ne "ties"} {
        dict incr units $unit.logic
    }
    set cell_area [expr {[dict exists $area $cell] ? [dict get $area $cell] : 0.0}]
    dict set units $unit.area [expr {([dict exists $units $unit.area] ? [dict get $units $unit.area] : 0.0) + $cell_area}]
    dict set seen $unit 1
}
close $input

puts [format "%-14s %8s %8s %8s %8s %12s" unit cells logic flops buffers area_um2]
set total {cells 0 logic 0 flops 0 buffers 0 area 0.0}
foreach unit [lsort [dict keys $seen]] {
    set row {}
    foreach key {cells logic flops buffers area} {
        set value [expr {[dict exists $units $unit.$key] ? [dict get $units $unit.$key] : 0}]
        lappend row $value
        dict set total $key [expr {[dict get $total $key] + $value}]
    }
    puts [format "%-14s %8d %8d %8d %8d %12.0f" $unit {*}$row]
}
puts [format "%-14s %8d %8d %8d %8d %12.0f" total {*}[dict values $total]]
