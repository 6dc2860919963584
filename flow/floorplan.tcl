source [file dirname [info script]]/setup.tcl

read_verilog $build/1_synth.v
link_design ssbv
read_sdc $::env(SDC_DIR)/ssbv_func.sdc

# Synthesis buffers go; placement buffers each net again for its own wires
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Scan twins of the flops that synthesis maps to
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The level's plan: regions, ring arrangement and macro places
source [file dirname [info script]]/regions.tcl

# Outline
# Cells are counted with every flop at its scan twin's area and the core is
# sized for 62% utilization with the macros, about twice as wide as tall. It
# is never narrower than the level's ring rows with their halos.
set target_utilization 0.62
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]

set ring_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set ring_width [expr {[$ring_master getWidth] / double($dbu)}]
set ring_fit [expr {$ring_columns * $ring_width + ($ring_columns - 1) * $halo + 2 * $halo}]

set core_width [expr {max(sqrt(2.0 * $core_area), $ring_fit)}]
set core_height [expr {max($core_area / $core_width, $core_width / 2.2)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Margins on the routing grid keep the core's corner on the tracks
set margin_x [expr {42 * $site_width}]
set margin_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# A new layout of a released design keeps the released die, so that its pins
# stay on the edges at their boxes, and the utilization follows the cells
if {[info exists ::env(RELEASED_DIE)]} {
    lassign $::env(RELEASED_DIE) die_width die_height
    set core_width [expr {$die_width - 2 * $margin_x}]
    set core_height [expr {$die_height - 2 * $margin_y}]
    foreach {length step} [list $core_width $site_width $core_height $row_height] {
        if {abs($length / $step - round($length / $step)) > 1e-6} {
            error "outline: released die $::env(RELEASED_DIE) does not leave a core on the sites and rows"
        }
    }
    puts [format "outline: released die %.2f x %.2f um, %.1f%% of its core at the start" \
        $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area]
puts [format "outline: width %s, 2:1 width %.2f um, ring fit %.2f um (%d columns)" \
    [expr {$ring_fit > sqrt(2.0 * $core_area) ? "from the ring fit" : "from 2:1"}] \
    [expr {sqrt(2.0 * $core_area)}] $ring_fit $ring_columns]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros
# The level's plan gives each macro its place. Each keeps inside the core and
# on the placement grid. IHP's SRAM pins lie on the bottom edge in R0, so MX
# turns them north.
proc place {inst x y orient} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    set core [$::block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($::dbu)), [$core xMax] / double($::dbu) - $width)}]
    set y [expr {min(max($y, [$core yMin] / double($::dbu)), [$core yMax] / double($::dbu) - $height)}]
    set x [expr {round($x / $::site_width) * $::site_width}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

foreach {inst x y orient} [macro_places] {
    place $inst $x $y $orient
}

# Halos and channels
# Rows are cut 40 um around every macro. A strip of rows narrower than 40 um
# that is left between halos, or between a halo and the core edge, gets a soft
# blockage, so that global placement does not crowd its mouth.
cut_rows -halo_width_x $halo -halo_width_y $halo
set core [$block getCoreArea]
set boxes [list \
    [list [expr {[$core xMin] - 1}] [$core yMin] [$core xMin] [$core yMax]] \
    [list [$core xMax] [$core yMin] [expr {[$core xMax] + 1}] [$core yMax]] \
    [list [$core xMin] [expr {[$core yMin] - 1}] [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + 1}]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - [um $halo]}] [expr {[$box yMin] - [um $halo]}] \
        [expr {[$box xMax] + [um $halo]}] [expr {[$box yMax] + [um $halo]}]]
}
set channels 0
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
        lassign $b bx0 by0 bx1 by1
        set ylo [expr {max($ay0, $by0, [$core yMin])}]
        set yhi [expr {min($ay1, $by1, [$core yMax])}]
        if {$yhi > $ylo && $bx0 > $ax1 && $bx0 - $ax1 < [um $halo]} {
            [odb::dbBlockage_create $block $ax1 $ylo $bx0 $yhi] setSoft
            incr channels
        }
        set xlo [expr {max($ax0, $bx0, [$core xMin])}]
        set xhi [expr {min($ax1, $bx1, [$core xMax])}]
        if {$xhi > $xlo && $by0 > $ay1 && $by0 - $ay1 < [um $halo]} {
            [odb::dbBlockage_create $block $xlo $ay1 $xhi $by0] setSoft
            incr channels
        }
    }
}
puts "floorplan: $channels channels under $halo um blocked softly"

# North bank row's east corner
# The last bank of the north row has pins up to its north-east corner, and
# cells in the first rows east of its halo pull their nets along the pin edge
# into the corner gcell (one track over at global route, flow runs F6 and F9).
# Those rows stay empty beside the bank and its halo.
set last_bank [macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[[expr {$north_banks - 1}]\]."]
set box [$last_bank getBBox]
odb::dbBlockage_create $block [expr {[$box xMax] + [um $halo]}] [$box yMin] \
    [expr {[$box xMax] + 2 * [um $halo]}] [expr {[$box yMax] + [um $halo]}]

# Pins
# Samples enter on the west edge and leave on the east edge, next to the front
# end and the report registers. The register interface, clocks, resets and
# scan sit in a group above the register file.
set west [get_ports {obs_tvalid obs_tdata[*]}]
set east [get_ports {fwd_tvalid fwd_tdata[*] pss_tvalid pss_tdata[*] rpt_tvalid rpt_tdata[*]}]
set north [get_ports {cfg_* clk_core clk_cfg rst_core_n rst_cfg_n scan_*}]
lassign [region [dict get $pin_regions west]] x0 x1 y0 y1
set_io_pin_constraint -region left:[expr {int($y0)}]-[expr {int($y1)}] -pin_names $west
lassign [region [dict get $pin_regions east]] x0 x1 y0 y1
set_io_pin_constraint -region right:[expr {int($y0)}]-[expr {int($y1)}] -pin_names $east
lassign [region [dict get $pin_regions north]] x0 x1 y0 y1
set_io_pin_constraint -region top:[expr {int($x0)}]-[expr {int($x1)}] -pin_names $north
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks

# Pins of the released layout
# A new layout of a released design keeps its pins: where PIN_ORDER gives each
# pin's layer and box, the pin is moved there. A level on an outline of its own
# keeps the block's pin order instead: the pins keep the slots that the pin
# placer chose on each edge and are dealt out to them in the listed order
# (scripts/pin_order.py writes both kinds of list).
if {[info exists ::env(PIN_ORDER)]} {
    set listed {}
    set boxes {}
    set input [open $::env(PIN_ORDER)]
    foreach line [split [read $input] "\n"] {
        if {[regexp {^(west|east|north|south) (\S+)$} $line -> edge name]} {
            dict lappend listed $edge $name
        } elseif {[regexp {^(west|east|north|south) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> edge name layer x0 y0 x1 y1]} {
            dict lappend listed $edge $name
            dict set boxes $name [list $layer $x0 $y0 $x1 $y1]
        } elseif {$line ne "" && ![string match "#*" $line]} {
            error "pin order: unparsed line '$line' in $::env(PIN_ORDER)"
        }
    }
    close $input
    set count 0
    dict for {edge names} $listed {
        incr count [llength $names]
    }
    if {[dict size $boxes] != 0 && [dict size $boxes] != $count} {
        error "pin order: $::env(PIN_ORDER) gives boxes for [dict size $boxes] of $count pins"
    }
    set tech [[ord::get_db] getTech]
    set axis {west y east y north x south x}
    dict for {edge names} $listed {
        set slots {}
        foreach name $names {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
                error "pin order: $name is not one placed pin of the design"
            }
            if {[dict exists $boxes $name]} {
                lassign [dict get $boxes $name] layer x0 y0 x1 y1
                set layer [$tech findLayer $layer]
                if {$layer eq "NULL"} {
                    error "pin order: no layer [lindex [dict get $boxes $name] 0] for $name"
                }
                lappend slots [list 0 $layer [um $x0] [um $y0] [um $x1] [um $y1]]
                continue
            }
            set bpin [lindex [$bterm getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set along [expr {[dict get $axis $edge] eq "x" ? [$box xCenter] : [$box yCenter]}]
            lappend slots [list $along [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[dict size $boxes] == 0} {
            set slots [lsort -integer -index 0 $slots]
        }
        foreach name $names slot $slots {
            set bterm [$block findBTerm $name]
            odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
            set bpin [odb::dbBPin_create $bterm]
            lassign $slot - layer x0 y0 x1 y1
            odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
            $bpin setPlacementStatus PLACED
        }
        puts "floorplan: [llength $names] $edge pins [expr {[dict size $boxes] ? {at their listed boxes} : {in the listed order}}] of $::env(PIN_ORDER)"
    }
}

# Scan flops
# Every flop becomes its scan twin now, before the power grid. Shift enable
# reaches each flop and each inferred clock gate; the scan data inputs are
# stitched by location after a first global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $name]} {
        set instance_name [$inst getName]
        set nets {}
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$pin getMTerm] getName] [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $instance_name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        incr swapped
    }
    if {[[$inst getMaster] getName] in [concat [dict values $scan_twin] sg13g2_slgcp_1]} {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $scan_enable
    }
}
puts "floorplan: $swapped flops swapped to scan flops"

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "floorplan: utilization %.1f%% of the core after the scan swap" \
    [expr {100.0 * $used / ($core_width * $core_height)}]]

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
