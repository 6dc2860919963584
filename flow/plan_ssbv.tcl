# Block plan, drawn for a 3,450 x 1,725 um die and scaled to the die: x0 x1 y0 y1
set plan_width 3450.0
set plan_height 1725.0
set regions {
    ring_row {96 3354 0 191}
    capture_strip {0 2600 231 400}
    south_lanes {340 2600 400 740}
    bank_rows {340 2583 740 980}
    north_lanes {340 2600 980 1330}
    front_end {0 340 400 1330}
    north_band {0 2600 1330 1725}
    register_pins {1500 1900 1330 1725}
    work_buffer {2620 3405 1534 1725}
    east_field {2620 3450 231 1494}
}

# One ring row of four macros
set ring_columns 4

# Pin groups by edge
set pin_regions {west front_end east east_field north register_pins}

# A box in the plan's coordinates, or a region by name, in um of this die
proc plan_box {box} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 x1 y0 y1
    set sx [expr {[$die dx] / double($dbu) / $::plan_width}]
    set sy [expr {[$die dy] / double($dbu) / $::plan_height}]
    return [list [expr {$x0 * $sx}] [expr {$x1 * $sx}] [expr {$y0 * $sy}] [expr {$y1 * $sy}]]
}
proc region {name} {
    return [plan_box [dict get $::regions $name]]
}

# Macro places in placing order: instance, x, y, orientation
proc macro_places {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set places {}

    # Capture ring along the south edge, pins north to the capture strip
    lassign [region ring_row] x0 x1 y0 y1
    set ring_width [expr {[[$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getWidth] / double($dbu)}]
    set ring_gap [expr {($x1 - $x0 - 4 * $ring_width) / 3}]
    for {set k 0} {$k < 4} {incr k} {
        set inst [macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_capture.g_ring\[$k\]."]
        lappend places $inst [expr {$x0 + $k * ($ring_width + $ring_gap)}] $y0 MX
    }

    # Reference banks back to back: the north row faces the north lanes, the
    # south row the south lanes, and the gaps line up in both rows. The rows
    # keep five columns from the west end at any LANES up to 10, so a smaller
    # build leaves the eastern columns to logic.
    lassign [region bank_rows] x0 x1 y0 y1
    set bank_master [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
    set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
    set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
    set columns [expr {max(5, $::north_banks)}]
    set bank_gap [expr {($x1 - $x0 - $columns * $bank_width) / ($columns - 1)}]
    set middle [expr {($y0 + $y1) / 2}]
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        set inst [macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[$lane\]."]
        if {$lane < $::north_banks} {
            set x [expr {$x0 + $lane * ($bank_width + $bank_gap)}]
            lappend places $inst $x [expr {$middle + 1.26}] MX
        } else {
            set x [expr {$x0 + ($lane - $::north_banks) * ($bank_width + $bank_gap)}]
            lappend places $inst $x [expr {$middle - 1.26 - $bank_height}] R0
        }
    }

    # Work buffer in the north-east corner, pins south to the FFT
    lassign [region work_buffer] x0 x1 y0 y1
    set inst [macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_fft."]
    lappend places $inst $x0 [expr {$y1 - [[$inst getMaster] getHeight] / double($dbu)}] R0
    return $places
}

# Starting boxes by unit, once the macros stand. Each lane starts against its
# bank's pin edge.
proc unit_seeds {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set seeds [dict create \
        u_ingress [region front_end] \
        u_hb2 [region front_end] \
        u_window [region front_end] \
        g_row [region front_end] \
        u_hb1 [plan_box {0 1000 231 400}] \
        u_capture [plan_box {1000 2600 231 400}] \
        u_peak [plan_box {2620 2900 400 1100}] \
        u_pss_east [plan_box {3300 3450 400 1100}] \
        u_report [plan_box {2900 3450 400 900}] \
        u_fft [plan_box {2900 3450 900 1494}] \
        u_pbch [plan_box {1900 2600 1330 1725}] \
        u_regs [region register_pins] \
        u_rst_core [region register_pins] \
        u_rst_cfg [region register_pins] \
    ]
    lassign [region north_lanes] - - north_y0 north_y1
    lassign [region south_lanes] - - south_y0 south_y1
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        set bank [[macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[$lane\]."] getBBox]
        set x0 [expr {[$bank xMin] / double($dbu)}]
        set x1 [expr {[$bank xMax] / double($dbu)}]
        if {$lane < $::north_banks} {
            dict set seeds "g_lane\[$lane\]" [list $x0 $x1 $north_y0 $north_y1]
        } else {
            dict set seeds "g_lane\[$lane\]" [list $x0 $x1 $south_y0 $south_y1]
        }
    }
    return $seeds
}

# Box of the cells that no unit claims
proc spare_seed {} {
    lassign [region north_band] x0 x1 y0 y1
    return [list [expr {0.4 * $x1}] [expr {0.6 * $x1}] [expr {$y0 - 400}] $y0]
}
