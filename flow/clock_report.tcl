# Clock figures: insertion delay, skew over both trees and the macros' clock
# pins, slew at register clock pins, and the load of each clock gate. Late
# arrivals, so the slow corner binds.
set arrivals {}
set worst_slew 0.0
set slow_pins 0
foreach clock {clk_core clk_cfg} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        dict lappend arrivals $clock $arrival
        set worst_slew [expr {max($worst_slew, $slew)}]
        if {$slew > 0.2} {
            incr slow_pins
        }
    }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    dict lappend arrivals macros [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise]
}
set all {}
dict for {group values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock: %-8s %5d pins, latency %.3f to %.3f ns, mean %.3f" $group [llength $values] $low $high $mean]
    lappend all {*}$values
}
puts [format "clock: insertion %.3f ns, skew over both trees and macros %.3f ns" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
puts [format "clock: worst register clock slew %.3f ns, %d pins over 0.2 ns" $worst_slew $slow_pins]

set heavy 0
set heaviest 0.0
foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set load [get_property $net capacitance]
    set heaviest [expr {max($heaviest, $load)}]
    if {$load > 0.030} {
        incr heavy
    }
}
puts [format "clock: heaviest clock gate load %.1f fF, %d gates over 30 fF" [expr {1000 * $heaviest}] $heavy]
