# Supply grid current density at the slow corner
set layout $::env(CHECK_ODB)
set parasitics $::env(CHECK_SPEF)
set limits_file $::env(CURRENT_LIMITS)
set pin_layer $::env(CURRENT_PIN_LAYER)
set corner $::env(CURRENT_CORNER)
set supply $::env(CURRENT_SUPPLY)
set activity $::env(CURRENT_ACTIVITY)
set work $::env(CURRENT_WORK)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set scripts [file dirname [info script]]

foreach file [list $layout $parasitics $limits_file] {
    if {![file readable $file]} {
        puts "FAIL current: cannot read $file"
        exit 2
    }
}
file mkdir $work

# Limits by layer, already at 80% of the technology LEF
set input [open $limits_file]
while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string match layer,* $line]} continue
    if {![regexp {^(\w+),(routing|cut),([0-9.eE+-]+),([0-9.eE+-]+),(mA/um|mA/cut)$} $line - layer type lef_limit limit unit]} {
        puts "FAIL current: cannot read line of $limits_file: $line"
        exit 2
    }
    set limits($layer) $limit
    set kinds($layer) $type
}
close $input
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![info exists limits($layer)]} {
        puts "FAIL current: $limits_file has no limit for $layer"
        exit 2
    }
}
set cut_between {
    Metal1,Metal2 Via1 Metal2,Metal3 Via2 Metal3,Metal4 Via3
    Metal4,Metal5 Via4 Metal5,TopMetal1 TopVia1 TopMetal1,TopMetal2 TopVia2
}

# Design at the slow corner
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
read_sdc [file join $scripts .. constraints ssbv_func.sdc]
set_propagated_clock [all_clocks]

# Power
# No workload activity is read. Every input toggles the given share of
# clock cycles and the timer spreads that through the logic.
set_power_activity -input -activity $activity -duty 0.5
with_output_to_variable power_text { report_power -corner $corner }
puts $power_text
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text - total_power]} {
    puts "FAIL current: no total in the power report"
    exit 2
}
puts [format "current: %.1f mW at %s with input activity %g per cycle, supply %.2f V" \
    [expr {1000 * $total_power}] $corner $activity $supply]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid 10.0

# Shapes of a supply net: wires, via enclosures and macro pins as
# rectangles in microns, bucketed on a 10 um grid, and the cut count of
# every via
proc add_rectangle {layer box} {
    global rectangles buckets grid dbu
    set rectangle [list $layer [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set id [llength $rectangles]
    lappend rectangles $rectangle
    lassign $rectangle - x0 y0 x1 y1
    for {set i [expr {int(floor($x0 / $grid))}]} {$i <= int(floor($x1 / $grid))} {incr i} {
        for {set j [expr {int(floor($y0 / $grid))}]} {$j <= int(floor($y1 / $grid))} {incr j} {
            lappend buckets($layer,$i,$j) $id
        }
    }
}

proc load_shapes {net} {
    global rectangles buckets vias via_buckets grid dbu
    set rectangles {}
    set vias {}
    array unset buckets
    array unset via_buckets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_rectangle [[$box getTechLayer] getName] $box
                continue
            }
            set cuts {}
            foreach part [$box getViaBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cuts [$layer getName]
                } else {
                    add_rectangle [$layer getName] $part
                }
            }
            if {[dict size $cuts] != 1} {
                error "via at ([$box xMin], [$box yMin]) on [dict size $cuts] cut layers"
            }
            set id [llength $vias]
            set x0 [expr {double([$box xMin]) / $dbu}]
            set y0 [expr {double([$box yMin]) / $dbu}]
            set x1 [expr {double([$box xMax]) / $dbu}]
            set y1 [expr {double([$box yMax]) / $dbu}]
            lappend vias [list [dict keys $cuts] [dict values $cuts] $x0 $y0 $x1 $y1]
            for {set i [expr {int(floor($x0 / $grid))}]} {$i <= int(floor($x1 / $grid))} {incr i} {
                for {set j [expr {int(floor($y0 / $grid))}]} {$j <= int(floor($y1 / $grid))} {incr j} {
                    lappend via_buckets([dict keys $cuts],$i,$j) $id
                }
            }
        }
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        foreach mpin [[$term getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rectangle [odb::Rect]
                $rectangle init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rectangle
                add_rectangle [$layer getName] $rectangle
            }
        }
    }
}

# Width across the current of the widest shape that holds both ends
proc segment_width {layer x0 y0 x1 y1} {
    global rectangles buckets grid
    set key $layer,[expr {int(floor(($x0 + $x1) / 2 / $grid))}],[expr {int(floor(($y0 + $y1) / 2 / $grid))}]
    if {![info exists buckets($key)]} { return 0 }
    set best 0
    set epsilon 0.0005
    foreach id $buckets($key) {
        lassign [lindex $rectangles $id] - rx0 ry0 rx1 ry1
        if {min($x0, $x1) < $rx0 - $epsilon || max($x0, $x1) > $rx1 + $epsilon} continue
        if {min($y0, $y1) < $ry0 - $epsilon || max($y0, $y1) > $ry1 + $epsilon} continue
        if {$y0 == $y1 && $x0 != $x1} {
            set width [expr {$ry1 - $ry0}]
        } elseif {$x0 == $x1 && $y0 != $y1} {
            set width [expr {$rx1 - $rx0}]
        } else {
            set width [expr {min($rx1 - $rx0, $ry1 - $ry0)}]
        }
        set best [expr {max($best, $width)}]
    }
    return $best
}

proc via_at {cut x y} {
    global vias via_buckets grid
    set key $cut,[expr {int(floor($x / $grid))}],[expr {int(floor($y / $grid))}]
    if {![info exists via_buckets($key)]} { return -1 }
    set epsilon 0.0005
    foreach id $via_buckets($key) {
        lassign [lindex $vias $id] - - vx0 vy0 vx1 vy1
        if {$x >= $vx0 - $epsilon && $x <= $vx1 + $epsilon && $y >= $vy0 - $epsilon && $y <= $vy1 + $epsilon} {
            return $id
        }
    }
    return -1
}

set misses 0
set report [open $work/current.rpt w]
puts $report [format "Power %.1f mW at %s, %.2f V, input activity %g per cycle (no workload activity)" \
    [expr {1000 * $total_power}] $corner $supply $activity]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL current: no net $net_name"
        exit 2
    }

    # Sources along every supply pin of the net, one per pin width
    set sources $work/sources_$net_name.csv
    set output [open $sources w]
    set volts [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
    set pin_count 0
    foreach term [$net getBTerms] {
        foreach bpin [$term getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer} continue
                incr pin_count
                set x0 [expr {double([$box xMin]) / $dbu}]
                set y0 [expr {double([$box yMin]) / $dbu}]
                set x1 [expr {double([$box xMax]) / $dbu}]
                set y1 [expr {double([$box yMax]) / $dbu}]
                set size [expr {min($x1 - $x0, $y1 - $y0)}]
                if {$x1 - $x0 >= $y1 - $y0} {
                    for {set x [expr {$x0 + $size / 2}]} {$x <= $x1 - $size / 2 + 0.001} {set x [expr {$x + $size}]} {
                        puts $output [format "%.3f,%.3f,%.3f,%.3f" $x [expr {($y0 + $y1) / 2}] $size $volts]
                    }
                } else {
                    for {set y [expr {$y0 + $size / 2}]} {$y <= $y1 - $size / 2 + 0.001} {set y [expr {$y + $size}]} {
                        puts $output [format "%.3f,%.3f,%.3f,%.3f" [expr {($x0 + $x1) / 2}] $y $size $volts]
                    }
                }
            }
        }
    }
    close $output
    if {!$pin_count} {
        puts "FAIL current: $net_name has no pin on $pin_layer"
        exit 2
    }

    # Grid solution with the current of every resistor
    set em_file $work/em_$net_name.csv
    set error_file $work/grid_errors_$net_name.txt
    file delete $em_file $error_file
    set_pdnsim_net_voltage -net $net_name -voltage $volts -corner $corner
    analyze_power_grid -net $net_name -corner $corner -vsrc $sources -enable_em -em_outfile $em_file \
        -error_file $error_file
    if {[file exists $error_file] && [file size $error_file] > 0} {
        puts "FAIL current: $net_name grid is not connected, see $error_file"
        exit 1
    }
    if {![file readable $em_file]} {
        puts "FAIL current: no current file for $net_name"
        exit 2
    }

    load_shapes $net
    puts "current: $net_name from $pin_count $pin_layer pins, [llength $rectangles] shapes and [llength $vias] vias"

    # Wires by segment, vias summed over their cuts
    array unset worst
    array unset via_current
    set input [open $em_file]
    gets $input header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        puts "FAIL current: unexpected header in $em_file: $header"
        exit 2
    }
    set rows 0
    set unmatched 0
    while {[gets $input line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 7} {
            puts "FAIL current: cannot read line of $em_file: $line"
            exit 2
        }
        lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
        if {![string is double -strict $amperes]} {
            puts "FAIL current: cannot read line of $em_file: $line"
            exit 2
        }
        incr rows
        set milliamperes [expr {1000.0 * abs($amperes)}]
        if {$layer0 eq $layer1} {
            set width [segment_width $layer0 $x0 $y0 $x1 $y1]
            if {$width <= 0} {
                incr unmatched
                if {$unmatched <= 5} { puts "current: no $layer0 shape holds ($x0, $y0) to ($x1, $y1)" }
                continue
            }
            set density [expr {$milliamperes / $width}]
            if {![info exists worst($layer0)] || $density > [lindex $worst($layer0) 0]} {
                set worst($layer0) [list $density $milliamperes $width "($x0, $y0) to ($x1, $y1)"]
            }
        } else {
            if {![dict exists $cut_between $layer0,$layer1]} {
                puts "FAIL current: $em_file joins $layer0 to $layer1"
                exit 2
            }
            set cut [dict get $cut_between $layer0,$layer1]
            set id [via_at $cut $x0 $y0]
            if {$id < 0} {
                incr unmatched
                if {$unmatched <= 5} { puts "current: no $cut via at ($x0, $y0)" }
                continue
            }
            set via_current($id) [expr {[info exists via_current($id)] ? $via_current($id) + $milliamperes : $milliamperes}]
        }
    }
    close $input
    if {!$rows || $unmatched} {
        puts "FAIL current: $unmatched of $rows resistors of $net_name matched to no shape"
        exit 2
    }
    foreach id [array names via_current] {
        lassign [lindex $vias $id] cut count x0 y0 x1 y1
        set density [expr {$via_current($id) / $count}]
        if {![info exists worst($cut)] || $density > [lindex $worst($cut) 0]} {
            set worst($cut) [list $density $via_current($id) $count [format "(%.3f, %.3f)" [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
        }
    }

    # Worst segment and via of each layer against its limit
    puts $report ""
    puts $report "$net_name, $rows resistors, fed at $pin_count $pin_layer pins"
    puts $report [format "%-10s %10s %10s %9s %7s %6s  %s" Layer "Density" "Limit" "Current" "Width" "Use %" "Where"]
    set highest {0.0 -}
    foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
        set unit [expr {$kinds($layer) eq "cut" ? "mA/cut" : "mA/um"}]
        if {![info exists worst($layer)]} {
            puts $report [format "%-10s %10s %10s  no resistor in this layer FAIL" $layer - "$limits($layer) $unit"]
            puts "FAIL current $net_name $layer: no resistor in this layer"
            incr misses
            continue
        }
        lassign $worst($layer) density milliamperes size where
        set use [expr {100.0 * $density / $limits($layer)}]
        set verdict [expr {$density > $limits($layer) ? "FAIL" : "PASS"}]
        set size_text [expr {$kinds($layer) eq "cut" ? "$size cuts" : [format "%.2f um" $size]}]
        puts $report [format "%-10s %10.4f %10s %9.4f %7s %6.1f  %s %s" $layer $density "$limits($layer) $unit" \
            $milliamperes $size_text $use $where $verdict]
        if {$use > [lindex $highest 0]} {
            set highest [list $use [format "%s %.3f %s against %s" $layer $density $unit $limits($layer)]]
        }
        if {$verdict eq "FAIL"} {
            incr misses
            puts [format "FAIL current %s %s: %.4f %s at %s, limit %s" $net_name $layer $density $unit $where $limits($layer)]
        }
    }
    puts [format "current: %s highest use %.1f%% of the limit, %s" $net_name {*}$highest]
}
puts $report ""
puts $report "$pin_layer holds the sources, so its straps carry no current in this model."
close $report
set input [open $work/current.rpt]
puts [read $input]
close $input

if {$misses} {
    puts "FAIL current: $misses layers over the limit"
    exit 1
}
puts "PASS current: every layer of VDD and VSS within 80% of the LEF limits"
