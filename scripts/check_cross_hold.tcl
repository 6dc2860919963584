# Hold slack of every transfer between clk_core and clk_cfg at the fast
# corner, against the clock-pin allowance that the integration notes give
set corner fast_1p32V_m40C
set layout $::env(CHECK_ODB)
set parasitics $::env(CHECK_SPEF)
set allowance $::env(CROSS_HOLD_ALLOWANCE)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set scripts [file dirname [info script]]
set constraints [file join $scripts .. $::env(SDC_DIR) ssbv_func.sdc]

foreach file [list $layout $parasitics $constraints] {
    if {![file readable $file]} {
        puts "FAIL cross-hold: cannot read $file"
        exit 2
    }
}

# Kit views of the fast corner only
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
    read_liberty -corner $corner $sram/lib/${macro}_fast_1p32V_m55C.lib
}
set_thread_count $::env(THREADS)

read_db $layout
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated] || $unannotated} {
    puts "FAIL cross-hold: drivers without parasitics in $parasitics"
    exit 2
}

# Every endpoint of each direction, its worst path
set failures 0
foreach {from to} {clk_core clk_cfg clk_cfg clk_core} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL cross-hold $from to $to: no timed path"
        incr failures
        continue
    }
    set worst ""
    set short 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $path
        }
        if {$slack < $allowance} {
            incr short
        }
    }
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set verdict [expr {$short ? "FAIL" : "PASS"}]
    puts [format "%s cross-hold %s to %s: %d endpoints, worst hold slack %.3f ns at %s, %d under %.3f ns" \
        $verdict $from $to [llength $paths] $slack $endpoint $short $allowance]
    if {$short} {
        incr failures
    }
}
if {$failures} {
    puts "FAIL cross-hold: transfers with less hold slack than the allowance"
    exit 1
}
puts "PASS cross-hold: every transfer keeps $allowance ns of hold slack at $corner"
