# Reads of the 256x32 banks at the slow corner: each bank's clock pin must be
# reached no later than its read register's clock pins, less the derate on
# the branches that they do not share, and each read path must meet setup
set corner slow_1p08V_125C
set layout $::env(CHECK_ODB)
set parasitics $::env(CHECK_SPEF)
set lanes $::env(LANES)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set constraints [file join [file dirname [info script]] .. $::env(SDC_DIR) ssbv_func.sdc]
# A self-test adds this much delay to one bank's clock wire
set late_bank [expr {[info exists ::env(BANK_CLOCK_DELAY)] ? $::env(BANK_CLOCK_DELAY) : 0.0}]

foreach file [list $layout $parasitics $constraints] {
    if {![file readable $file]} {
        puts "FAIL bank-reads: cannot read $file"
        exit 2
    }
}

# Kit views of the slow corner only
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_$corner.lib
}
set_thread_count $::env(THREADS)

read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] || $unannotated} {
    puts "FAIL bank-reads: parasitics do not cover every driver"
    puts $annotation
    exit 2
}

if {$late_bank > 0} {
    set pin [get_pins "g_lane\\\[0\\\].u_lane.u_bank.u_macro/A_CLK"]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set_assigned_delay -net -from $driver -to $pin $late_bank
    puts [format "bank-reads: %.3f ns added to the clock wire of bank 0 (self-test)" $late_bank]
}

# One path a bank: its worst read into its read register
set period [get_property [get_clocks clk_core] period]
set failures 0
for {set lane 0} {$lane < $lanes} {incr lane} {
    set prefix "g_lane\\\[$lane\\\].u_lane"
    set bank_clock [get_pins "$prefix.u_bank.u_macro/A_CLK"]
    set outputs [get_pins "$prefix.u_bank.u_macro/A_DOUT*"]
    set registers [get_cells -filter "is_sequential == 1" "$prefix.bank_rdata*"]
    if {[llength $bank_clock] != 1 || [llength $outputs] != 32 || [llength $registers] != 32} {
        puts "FAIL bank-reads lane $lane: [llength $bank_clock] clock pins, [llength $outputs] outputs, [llength $registers] read registers"
        incr failures
        continue
    }
    set bank_name [get_full_name $bank_clock]
    sta::redirect_string_begin
    report_checks -path_delay max -through $outputs -to [get_pins -of_objects $registers -filter "direction == input && name == D"] \
        -format full_clock_expanded -digits 4
    set text [sta::redirect_string_end]

    # Launch at the bank's clock pin, capture at the register's clock pin
    set launch ""
    set capture ""
    set crpr 0.0
    set slack ""
    set register ""
    set section launch
    foreach line [split $text "\n"] {
        if {[regexp {data arrival time} $line]} {
            set section capture
        } elseif {$section eq "launch" && [string first $bank_name $line] >= 0 && [regexp {^\s*(?:\S+\s+)*?(-?\d+\.\d+)\s+[\^v]\s} $line -> time]} {
            set launch $time
        } elseif {$section eq "capture" && [regexp {(-?\d+\.\d+)\s+[\^v]\s+(\S+)/CLK\s} $line -> time cell]} {
            set capture $time
            set register $cell
        } elseif {[regexp {clock reconvergence pessimism\s*$} $line] && [regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence} $line -> value -]} {
            set crpr $value
        } elseif {[regexp {^\s*(-?\d+\.\d+)\s+slack} $line -> value]} {
            set slack $value
        }
    }
    if {$launch eq "" || $capture eq "" || $slack eq ""} {
        puts "FAIL bank-reads lane $lane: report not parsed"
        puts $text
        incr failures
        continue
    }

    # Positive lead: the bank's clock comes first, derate and reconvergence credit counted
    set lead [expr {$capture - $period + $crpr - $launch}]
    set ok [expr {$lead >= 0 && $slack >= 0}]
    if {!$ok} {
        incr failures
    }
    puts [format "%s bank-reads lane %d: bank clock %.3f ns, read register clock %.3f ns, reconvergence %.3f, lead %+.3f ns, read slack %+.3f ns (%s)" \
        [expr {$ok ? "PASS" : "FAIL"}] $lane $launch [expr {$capture - $period}] $crpr $lead $slack $register]
}

if {$failures} {
    puts "FAIL bank-reads: $failures of $lanes banks"
    exit 1
}
puts "PASS bank-reads: every bank's clock leads its read register and every read meets setup"
