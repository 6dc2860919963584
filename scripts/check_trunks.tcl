# Clock trunk rule and layers on the routed layout
set layout $::env(CHECK_ODB)
set report $::env(TRUNK_REPORT)
set stub_limit $::env(TRUNK_STUB_UM)
set share_limit $::env(TRUNK_LOWER_SHARE_PCT)
set share_from $::env(TRUNK_SHARE_FROM_UM)
set pin_reach_um $::env(TRUNK_PIN_REACH_UM)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set scripts [file dirname [info script]]

if {![file readable $layout]} {
    puts "FAIL trunks: cannot read $layout"
    exit 2
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_db $layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    puts "FAIL trunks: the layout has no clock_trunk rule"
    exit 2
}
set lower_layers {Metal1 Metal2 Metal3}
set trunk_layers {Metal4 Metal5}
foreach name $trunk_layers {
    set wide_width($name) [expr {2 * [[$tech findLayer $name] getWidth]}]
}

# Trunk nets: clock nets that reach no register or macro clock pin
# An antenna diode that routing put on a trunk is no clock sink, so it is
# passed over here, unlike in drives_clock_sink.
source [file join $scripts .. flow clock_nets.tcl]
proc reaches_register {net} {
    foreach pin [clock_loads $net] {
        set inst [$pin getInst]
        if {[passes_clock $inst] || [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        return 1
    }
    return 0
}
set trunks {}
foreach net [clock_nets] {
    if {![reaches_register $net]} {
        lappend trunks $net
    }
}
if {![llength $trunks]} {
    puts "FAIL trunks: no trunk nets found from the clock ports"
    exit 2
}

# Wire of each trunk net, shape by shape
# A shape's length is its long side less its width, which is the centre
# line of a path segment with the usual half-width extensions.
set output [open $report w]
puts $output [format "%-48s %5s %9s %9s %9s %6s %9s  %s" Net Pins "Wire um" "M4-M5 um" "M1-M3 um" "M1-3 %" "Stub um" Result]
set shape [odb::dbShape]
set failed 0
set worst_share 0.0
set worst_stub 0.0
set total_length 0.0
set total_lower 0.0
set landings 0
set longest_landing 0
# The part of a box that the union of others leaves uncovered, as its
# bounding box, tested cell by cell on the grid of their edges; empty when
# the box is covered
proc uncovered {box boxes} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    set clipped {}
    foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        set cx0 [expr {max($x0, $ox0)}]
        set cy0 [expr {max($y0, $oy0)}]
        set cx1 [expr {min($x1, $ox1)}]
        set cy1 [expr {min($y1, $oy1)}]
        if {$cx0 >= $cx1 || $cy0 >= $cy1} continue
        lappend clipped [list $cx0 $cy0 $cx1 $cy1]
        lappend xs $cx0 $cx1
        lappend ys $cy0 $cy1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set left {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach cell $clipped {
                lassign $cell cx0 cy0 cx1 cy1
                if {$x > $cx0 && $x < $cx1 && $y > $cy0 && $y < $cy1} {
                    set inside 1
                    break
                }
            }
            if {$inside} continue
            set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
            if {$left eq ""} {
                set left $cell
            } else {
                lassign $left lx0 ly0 lx1 ly1
                lassign $cell cx0 cy0 cx1 cy1
                set left [list [expr {min($lx0, $cx0)}] [expr {min($ly0, $cy0)}] [expr {max($lx1, $cx1)}] [expr {max($ly1, $cy1)}]]
            }
        }
    }
    return $left
}

set patches 0
foreach net $trunks {
    set name [$net getName]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set misses {}
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
        lappend misses "no trunk rule"
    }

    set length 0
    set upper 0
    set lower 0
    set stub 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {$pins > 1} {
            lappend misses "not routed"
        }
    } else {
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set via_boxes {}
        set narrow {}
        array unset wide_boxes
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                lappend via_boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set width [expr {min([$shape getDX], [$shape getDY])}]
            set segment [expr {max([$shape getDX], [$shape getDY]) - $width}]
            incr length $segment
            if {$layer in $lower_layers} {
                incr lower $segment
                set stub [expr {max($stub, $segment)}]
            } elseif {$layer in $trunk_layers} {
                incr upper $segment
                if {$width >= $wide_width($layer)} {
                    lappend wide_boxes($layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
                if {$width < $wide_width($layer) && $segment <= $stub_limit * $dbu} {
                    lappend narrow [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $segment]
                } elseif {$width < $wide_width($layer)} {
                    lappend misses [format "%.2f um of %s at %.3f um wide near (%.1f, %.1f)" \
                        [expr {double($segment) / $dbu}] $layer [expr {double($width) / $dbu}] \
                        [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
                }
            } else {
                lappend misses [format "%.2f um on %s" [expr {double($segment) / $dbu}] $layer]
            }
        }

        # A short narrow piece passes only near a via, where the router
        # steps between layers at the default width, or near a pin of the
        # net, where the router narrows the rule for pin access
        set reach [expr {round($stub_limit * $dbu)}]
        set pin_reach [expr {round($pin_reach_um * $dbu)}]
        set pin_boxes [lmap pin [$net getITerms] { [$pin getInst] getBBox }]
        # Where a trunk steps one track over, the router joins the two wide
        # runs with default-width patches. A patch whose part outside the
        # net's own wide wire fits within one pitch of its layer both ways
        # narrows no run, and passes as such.
        foreach piece $narrow {
            lassign $piece layer x0 y0 x1 y1 segment
            if {[info exists wide_boxes($layer)]} {
                set left [uncovered [list $x0 $y0 $x1 $y1] $wide_boxes($layer)]
                set pitch [[[$block getTech] findLayer $layer] getPitch]
                if {$left eq "" || ([lindex $left 2] - [lindex $left 0] <= $pitch
                        && [lindex $left 3] - [lindex $left 1] <= $pitch)} {
                    incr patches
                    continue
                }
            }
            set landed 0
            foreach box $pin_boxes {
                if {$x0 - $pin_reach <= [$box xMax] && $x1 + $pin_reach >= [$box xMin]
                    && $y0 - $pin_reach <= [$box yMax] && $y1 + $pin_reach >= [$box yMin]} {
                    set landed 1
                    break
                }
            }
            foreach box $via_boxes {
                if {$landed} break
                lassign $box vx0 vy0 vx1 vy1
                if {$x0 - $reach <= $vx1 && $x1 + $reach >= $vx0 && $y0 - $reach <= $vy1 && $y1 + $reach >= $vy0} {
                    set landed 1
                    break
                }
            }
            if {$landed} {
                incr landings
                set longest_landing [expr {max($longest_landing, $segment)}]
            } else {
                lappend misses [format "%.2f um of %s at %.3f um wide and away from vias near (%.1f, %.1f)" \
                    [expr {double($segment) / $dbu}] $layer [expr {double(min($x1 - $x0, $y1 - $y0)) / $dbu}] \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
            }
        }
    }

    set length_um [expr {double($length) / $dbu}]
    set lower_um [expr {double($lower) / $dbu}]
    set stub_um [expr {double($stub) / $dbu}]
    set share [expr {$length ? 100.0 * $lower / $length : 0.0}]
    if {$stub_um > $stub_limit} {
        lappend misses [format "%.2f um segment on Metal1 to Metal3" $stub_um]
    }
    if {$length_um > $share_from && $share > $share_limit} {
        lappend misses [format "%.1f%% of the wire on Metal1 to Metal3" $share]
    }
    if {$length_um > $share_from} {
        set worst_share [expr {max($worst_share, $share)}]
    }
    set worst_stub [expr {max($worst_stub, $stub_um)}]
    set total_length [expr {$total_length + $length_um}]
    set total_lower [expr {$total_lower + $lower_um}]

    set result [expr {[llength $misses] ? "FAIL [join $misses {; }]" : "PASS"}]
    puts $output [format "%-48s %5d %9.2f %9.2f %9.2f %6.1f %9.2f  %s" $name $pins $length_um \
        [expr {double($upper) / $dbu}] $lower_um $share $stub_um $result]
    if {[llength $misses]} {
        incr failed
        if {$failed <= 20} {
            puts "FAIL trunk $name: [join $misses {; }]"
        }
    }
}
close $output

puts [format "trunks: %d nets, %.0f um of wire, %.1f%% of it on Metal1 to Metal3" \
    [llength $trunks] $total_length [expr {100.0 * $total_lower / $total_length}]]
puts [format "trunks: %d narrow Metal4 and Metal5 pieces next to vias or pins, the longest %.2f um (at most %.1f)" \
    $landings [expr {double($longest_landing) / $dbu}] $stub_limit]
puts "trunks: $patches narrow patches within a pitch of their net's own wide wire"
puts [format "trunks: longest Metal1 to Metal3 segment %.2f um (at most %.1f), worst share %.1f%% on nets over %g um (at most %g%%)" \
    $worst_stub $stub_limit $worst_share $share_from $share_limit]
if {$failed} {
    puts "FAIL trunks: $failed of [llength $trunks] nets miss the rule or the layers, see $report"
    exit 1
}
puts "PASS trunks: [llength $trunks] nets on the trunk rule and Metal4 to Metal5"
