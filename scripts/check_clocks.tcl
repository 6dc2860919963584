# Clock tree check of the routed layout at one corner and mode
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set layout $::env(CHECK_ODB)
set parasitics $::env(CHECK_SPEF)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set slew_target $::env(CLOCK_SLEW_TARGET)
set slow_corner $::env(CLOCK_SLOW_CORNER)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set scripts [file dirname [info script]]

foreach file [list $layout $parasitics [file join $scripts .. $::env(SDC_DIR) ssbv_$mode.sdc]] {
    if {![file readable $file]} {
        puts "FAIL clocks $corner $mode: cannot read $file"
        exit 2
    }
}

# Kit views of this corner only
# The SRAM views name their fast corner at -55 C, the cells at -40 C.
set sram_corner [string map {m40C m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$sram_corner.lib
}
set_thread_count $::env(THREADS)

read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc [file join $scripts .. $::env(SDC_DIR) ssbv_$mode.sdc]
set_propagated_clock [all_clocks]

# Every driver must have extracted wires
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    puts "FAIL clocks $corner $mode: no parasitic annotation summary"
    exit 2
}
if {$unannotated || $partial} {
    puts "FAIL clocks $corner $mode: $unannotated drivers without parasitics and $partial in part, from $parasitics"
    exit 2
}

# Clock network from the ports through buffers, inverters and gates
source [file join $scripts .. flow clock_nets.tcl]
set networks [clock_nets]
set network_pins {}
foreach net $networks {
    set name [$net getName]
    set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
    set ports [get_ports -quiet -of_objects [get_nets -quiet $name]]
    set expected [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[llength $pins] + [llength $ports] != $expected} {
        puts "FAIL clocks $corner $mode: net $name has $expected terminals in the layout and [expr {[llength $pins] + [llength $ports]}] in the timer"
        exit 2
    }
    lappend network_pins {*}$pins {*}$ports
}

# Insertion delay at register and macro clock pins
# Late arrivals with the grade's derate, as the flow reports them. The
# macros are no registers to the timer, so their pins are taken by name.
set arrivals {}
set all_arrivals {}
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals "$clock registers" $arrival
        lappend all_arrivals $arrival
    }
}
set macro_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach cell $macro_cells {
    set pin [get_pins -of_objects $cell -filter "name == A_CLK"]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        puts "FAIL clocks $corner $mode: [get_full_name $pin] is reached by [llength $clocks] clocks"
        exit 2
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend arrivals "$clocks macros" $arrival
    lappend all_arrivals $arrival
}
if {![dict exists $arrivals "clk_core registers"] || ![dict exists $arrivals "clk_cfg registers"] || ![llength $macro_cells]} {
    puts "FAIL clocks $corner $mode: no registers of a clock, or no macros"
    exit 2
}

set misses 0
puts ""
puts [format "%-20s %6s %8s %8s %8s" "Clock pins" "Count" "Min ns" "Mean ns" "Max ns"]
dict for {group values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-20s %6d %8.3f %8.3f %8.3f" $group [llength $values] $low $mean $high]
}
set insertion [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_arrivals]}]
puts ""
if {$corner eq $slow_corner} {
    set verdict [expr {$insertion > $insertion_limit ? "FAIL" : "PASS"}]
    puts [format "%s insertion %s %s: %.3f ns (at most %.2f)" $verdict $corner $mode $insertion $insertion_limit]
    if {$verdict eq "FAIL"} { incr misses }
} else {
    puts [format "insertion %s %s: %.3f ns (limited at %s only)" $corner $mode $insertion $slow_corner]
}
set verdict [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
puts [format "%s skew %s %s: %.3f ns over both trees and the macros (at most %.2f)" $verdict $corner $mode $skew $skew_limit]
if {$verdict eq "FAIL"} { incr misses }

# Slew at every pin of the clock network
set slews {}
foreach pin $network_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over_limit 0
set over_target 0
foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} { incr over_limit }
    if {[lindex $entry 0] > $slew_target} { incr over_target }
}
puts ""
puts "Worst clock slews:"
foreach entry [lrange $slews 0 9] {
    puts [format "  %7.3f ns  %s" {*}$entry]
}
set verdict [expr {$over_limit ? "FAIL" : "PASS"}]
puts [format "%s slew %s %s: worst %.3f ns over %d clock network pins, %d over %.2f ns" \
    $verdict $corner $mode [lindex $slews 0 0] [llength $slews] $over_limit $slew_limit]
if {$over_limit} { incr misses }
if {$corner eq $slow_corner} {
    puts [format "slew target %s %s: %d pins over %.2f ns (reported, not checked)" $corner $mode $over_target $slew_target]
}

if {$misses} {
    puts "FAIL clocks $corner $mode: $misses limits missed"
    exit 1
}
puts "PASS clocks $corner $mode"
