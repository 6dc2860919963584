# Floorplan and scan targets, held against the placed design
set build $::env(BUILD)
set placed [expr {[info exists ::env(CHECK_PLACED)] ? $::env(CHECK_PLACED) : "$build/4_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/2_floorplan.def"}]

read_db $placed
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# Misses listed as open in signoff/pending under floorplan.NAME
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^floorplan\.(\S+)} $line -> name]} {
            lappend listed $name
        }
    }
    close $pending
}

proc check {name ok detail} {
    set open [expr {!$ok && $name in $::listed}]
    set verdict [expr {$ok ? "ok  " : ($open ? "OPEN" : "MISS")}]
    puts [format "check %-22s %s  %s" $name $verdict $detail]
    if {!$ok && !$open} {
        incr ::failures
    }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]

# The level's die area bound, the maximum of its locked die_area_um2 goal
proc die_area_bound {path} {
    set input [open $path]
    set text [read $input]
    close $input
    # Each table header closes the table before it, and one more closes the last
    set lines [split $text "\n"]
    lappend lines {[end]}
    set bounds {}
    set goal 0
    set figure ""
    set maximum ""
    foreach line $lines {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[string match {\[*} $line]} {
            if {$figure eq "die_area_um2" && $maximum ne ""} {
                lappend bounds $maximum
            }
            set goal [expr {$line eq {[[goal]]}}]
            set figure ""
            set maximum ""
        } elseif {$goal && [regexp {^figure\s*=\s*"([^"]*)"$} $line -> name]} {
            set figure $name
        } elseif {$goal && [regexp {^max\s*=\s*([0-9.eE+]+)$} $line -> value]} {
            set maximum $value
        }
    }
    if {[llength $bounds] != 1 || ![string is double -strict [lindex $bounds 0]]} {
        error "[llength $bounds] die_area_um2 maxima in $path"
    }
    return [lindex $bounds 0]
}
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "(LEVEL not set)"}]
set limits [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/$level.limits.toml"}]
if {[catch {die_area_bound $limits} bound]} {
    check outline_area 0 [format "die %.2f x %.2f um, %.0f um2, no bound: %s" $die_width $die_height $die_area $bound]
} else {
    check outline_area [expr {$die_area <= $bound}] [format "die %.2f x %.2f um, %.0f um2 (at most %.0f, %s)" $die_width $die_height $die_area $bound $limits]
}
check aspect [expr {$aspect >= 1.8 && $aspect <= 2.2}] [format "width over height %.2f (1.8 to 2.2, long axis east-west)" $aspect]

# The ring's rows with their halos, as the level's plan arranges them
set ring_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set halo 40.0
if {[catch {source flow/regions.tcl} message] || ![info exists ring_columns]} {
    check ring_fit 0 "no ring arrangement for $level: $message"
} else {
    set ring_fit [expr {$ring_columns * [$ring_master getWidth] / $dbu + ($ring_columns + 1) * $halo}]
    check ring_fit [expr {$core_width >= $ring_fit}] [format "core %.2f um wide, %d ring macros a row with halos %.2f um" $core_width $ring_columns $ring_fit]
}

# Starting utilization, from the floorplan after the scan swap
set used 0.0
set input [open $floorplan]
set in_components 0
while {[gets $input line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line - name]} {
        set master [$db findMaster $name]
        set used [expr {$used + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    }
}
close $input
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
check utilization [expr {$utilization >= 60.0 && $utilization <= 64.0}] [format "%.1f%% after the scan swap (62 +- 2)" $utilization]

# Macros: orientation, keep-outs and overlaps
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# One bank a lane, four ring macros and the work buffer
if {[info exists ::env(LANES)] && [string is integer -strict $::env(LANES)]} {
    set expected [expr {$::env(LANES) + 5}]
} else {
    set expected "unknown, LANES not set"
}
check macro_count [expr {[llength $macros] == $expected}] "[llength $macros] macros ($expected)"
set turned [lmap inst $macros { expr {[$inst getOrient] in {R0 MX} ? [continue] : [$inst getName]} }]
check macro_orientation [expr {[llength $turned] == 0}] "not R0 or MX: [llength $turned] $turned"
set unfixed [lmap inst $macros { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? [continue] : [$inst getName]} }]
check macro_fixed [expr {[llength $unfixed] == 0}] "not fixed: [llength $unfixed] $unfixed"

set keepouts [lmap inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set overlaps 0
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
            incr overlaps
        }
    }
}
check macro_overlap [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping pairs"
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check macro_keepout [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# Pin sides
set sides {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set box [$port getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        set side inside
    }
    if {[string match obs_* $name]} {
        set wanted west
    } elseif {[regexp {^(fwd|pss|rpt)_} $name]} {
        set wanted east
    } elseif {[regexp {^(cfg_|clk_|rst_|scan_)} $name]} {
        set wanted north
    } elseif {[$port getSigType] in {POWER GROUND}} {
        continue
    } else {
        set wanted unknown
    }
    if {$side ne $wanted} {
        lappend sides "$name on $side"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
                lappend sides "$name on $layer"
            }
        }
    }
}
check pin_sides [expr {[llength $sides] == 0}] "[llength $sides] misplaced: [lrange $sides 0 5]"

# Routing layers
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set layers [lmap level [list $low $high] {
    set layer [[$db getTech] findRoutingLayer $level]
    expr {$layer eq "NULL" ? "unset" : [$layer getName]}
}]
check routing_layers [expr {$low >= 1 && $high <= 5}] "signals on [join $layers { to }] (Metal1 to Metal5)"

# Scan chains
# Each chain is followed from its scan input through the flops' scan data pins
# to its scan output. Chains hold every flop and are within 10% of each other
# in length. A chain keeps to clk_core, except chain 15, which starts on the
# register side's clk_cfg flops and changes to clk_core once, through a
# lockup latch on the clock of the flop that feeds it. Stitching puts the
# latch on that flop's clock net; once the tree is built the two may hang on
# different leaves of clk_cfg, and the shift mode's timing judges the pair.
source flow/scan_trace.tcl
source constraints/scan.sdc

# The loads of a chain link through buffers, inverters and the delay cells
# that hold repair puts on scan paths of a routed layout
proc chain_loads {net} {
    set loads {}
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } else {
                lappend loads $pin
            }
        }
    }
    return [list $loads $nets]
}
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set lockup_latches {sg13g2_dllrq_1}
set all_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flops} {
        incr all_flops
    }
}
set lengths {}
set chained 0
set problems {}
foreach index [concat $core_scan_chains $mixed_scan_chain] {
    set clock [expr {$index == $mixed_scan_chain ? "clk_cfg" : "clk_core"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set latches 0
    set last ""
    while {$net ne "NULL" && $net ne $end} {
        set next ""
        set latch ""
        lassign [chain_loads $net] loads nets
        foreach pin $loads {
            set master [[$pin getInst] getMaster]
            if {[[$pin getMTerm] getName] eq "SCD"} {
                set next [$pin getInst]
            } elseif {[[$pin getMTerm] getName] eq "D" && [$master getName] in $lockup_latches} {
                set latch [$pin getInst]
            }
        }
        if {$end in $nets} {
            set net $end
            break
        }
        if {$latch ne "" && $next eq ""} {
            incr latches
            set gate [$latch findITerm GATE_N]
            if {$index != $mixed_scan_chain || $clock ne "clk_cfg" || $last eq ""
                    || [clock_source $gate] ne [clock_source [$last findITerm CLK]]} {
                lappend problems "chain $index has the latch [$latch getName] out of place"
            }
            set clock clk_core
            set net [[$latch findITerm Q] getNet]
            continue
        }
        if {$next eq ""} {
            lappend problems "chain $index breaks after [expr {$last eq {} ? {its input} : [$last getName]}]"
            break
        }
        if {[clock_source [$next findITerm CLK]] ne $clock} {
            lappend problems "chain $index leaves $clock at [$next getName]"
        }
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {$latches != ($index == $mixed_scan_chain ? 1 : 0)} {
        lappend problems "chain $index passes $latches lockup latches"
    }
    if {$last ne "" && [first_stage $last]} {
        lappend problems "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check scan_chains [expr {[llength $lengths] == 16 && [llength $problems] == 0}] "[llength $lengths] chains [lrange $problems 0 3]"
check scan_coverage [expr {$chained == $all_flops}] "$chained of $all_flops flops on chains"
check scan_balance [expr {$longest <= 1.1 * $shortest}] [format "%d to %d flops (within 10%%)" $shortest $longest]

# Shift enable tree
lassign [tree_loads [[$block findBTerm scan_en] getNet]] loads nets
set reached [llength [lmap pin $loads { expr {[[$pin getMTerm] getName] eq "SCE" ? $pin : [continue]} }]]
set wide [lmap net $nets {
    set count [llength [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]]
    expr {$count > 8 ? "[$net getName] ($count)" : [continue]}
}]
check scan_enable_tree [expr {[llength $wide] == 0 && $reached >= $all_flops}] "$reached scan enable pins reached, nets over fanout 8: [lrange $wide 0 3]"

if {$failures} {
    puts "FAIL: $failures floorplan and scan targets missed"
    exit 1
}
puts "PASS: floorplan and scan targets met, [llength $listed] listed as open in signoff/pending"
