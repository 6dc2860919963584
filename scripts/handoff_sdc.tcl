# Constraints of one mode and corner, with every port delay resolved to a number
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set build $::env(BUILD)
set mode $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set spef $::env(SDC_SPEF)
set output $::env(SDC_OUTPUT)

foreach input [list $build/6_final.odb $spef $::env(SDC_DIR)/ssbv_$mode.sdc] {
    if {![file exists $input]} {
        error "handoff_sdc: no $input"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}
set_thread_count $::env(THREADS)

read_db $build/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/ssbv_$mode.sdc
set_propagated_clock [all_clocks]

set written $output.written
write_sdc -digits 6 $written

# Rising-edge clock arrival at a reference pin, early and late
proc reference_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "handoff_sdc: no rising clock arrival at $pin"
    }
    return [dict create min $early max $late]
}

# Port delays
# An input launched from the reference pin arrives at its late clock arrival
# for setup and its early one for hold. An output is captured at the early
# arrival for setup and the late one for hold, so its delay loses the arrival.
set pattern {^(set_input_delay|set_output_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set arrivals {}
set resolved 0
set lines {}
set input [open $written]
while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {[regexp $pattern $line - command delay middle pin rest]} {
        if {![regexp -- {-(min|max)\M} $middle - bound]} {
            error "handoff_sdc: no -min or -max in: $line"
        }
        if {![dict exists $arrivals $pin]} {
            dict set arrivals $pin [reference_arrival $pin]
        }
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + [dict get $arrivals $pin $bound]}]
        } else {
            set other [dict get {max min min max} $bound]
            set value [expr {$delay - [dict get $arrivals $pin $other]}]
        }
        set line [format "%s %.6f %s %s" $command $value $middle $rest]
        incr resolved
    } elseif {[string match "*-reference_pin*" $line]} {
        error "handoff_sdc: unresolved line: $line"
    }
    lappend lines $line
}
close $input
file delete $written

if {$resolved == 0} {
    error "handoff_sdc: no port delay with a reference pin in $::env(SDC_DIR)/ssbv_$mode.sdc"
}

set out [open $output w]
puts $out "# ssbv $mode mode at $corner, on the routed block"
puts $out "# Written by scripts/handoff_sdc.tcl from $::env(SDC_DIR)/ssbv_$mode.sdc; port delays count"
puts $out "# from the clock edge at the block's clock pins and hold the clock arrival at the"
puts $out "# reference register of this corner."
dict for {pin times} $arrivals {
    puts $out [format "# reference %s: early %.6f, late %.6f ns" $pin [dict get $times min] [dict get $times max]]
}
puts $out [join $lines \n]
close $out
puts "sdc: $mode $corner, $resolved port delays resolved at [dict size $arrivals] reference pins"
