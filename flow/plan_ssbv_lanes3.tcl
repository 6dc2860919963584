# Three-lane plan: regions in um of the die (x0 x1 y0 y1), from the core and the macro sizes

# Two rows of two ring macros
set ring_columns 2

# Sizes chosen for this netlist
# The front end column holds HB1, HB2, the ingress registers and the window,
# about 0.6 mm2 of cells at the scan-flop area, which takes 640 um at 62%
# over the core's height. The channel holds the capture unit, one tie cell for
# each tied pin of the ring (828) and the repeaters of its buses, about
# 20,000 um2, so 16 rows leave it about a fifth full. The lone south bank's
# lane gets a band under both bank columns.
set front_end_width 640.0
set ingress_height 320.0
set channel_rows 16
set bank_gap 40.0
set south_lane_height 200.0
set register_width 400.0
set register_height 260.0
set peak_height 200.0
set east_pin_strip 160.0

# Pin groups by edge
set pin_regions {west ingress east east_field north register_pins}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Column pitch of macros side by side, gap at least as asked, on the site grid
proc column_pitch {master gap} {
    set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    return [snap_up [expr {$width + $gap}] $::site_width]
}

proc plan_regions {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_x0 [expr {[$core xMin] / $dbu}]
    set core_x1 [expr {[$core xMax] / $dbu}]
    set core_y0 [expr {[$core yMin] / $dbu}]
    set core_y1 [expr {[$core yMax] / $dbu}]
    set ring [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
    set ring_width [expr {[$ring getWidth] / $dbu}]
    set ring_height [expr {[$ring getHeight] / $dbu}]
    set bank [$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
    set bank_width [expr {[$bank getWidth] / $dbu}]
    set bank_height [expr {[$bank getHeight] / $dbu}]
    set halo $::halo
    set site $::site_width
    set row $::row_height

    # Ring block
    # The lower row stands on the core's south edge with its pins north and
    # the upper row above the channel with its pins south. The channel's rows
    # clear both rows' halos, and HB1 and the FFT reach it from its west and
    # east ends.
    set ring_x0 [snap_up [expr {$core_x0 + $::front_end_width + $halo}] $site]
    set ring_x1 [expr {$ring_x0 + ($::ring_columns - 1) * [column_pitch RM_IHPSG13_1P_512x64_c2_bm_bist $halo] + $ring_width}]
    set channel_y0 [expr {$core_y0 + [snap_up [expr {$ring_height + $halo}] $row]}]
    set channel_y1 [expr {$channel_y0 + $::channel_rows * $row}]
    set upper_y [snap_up [expr {$channel_y1 + $halo}] 0.42]
    set ring_y1 [expr {$upper_y + $ring_height}]
    set band_y [expr {$ring_y1 + $halo}]
    set front_x1 [expr {$ring_x0 - $halo}]

    # Banks back to back at the west end, 2.52 um apart as in the block, in
    # columns for the north row's banks only
    set bank_x1 [expr {$ring_x0 + ($::north_banks - 1) * [column_pitch RM_IHPSG13_1P_256x32_c2_bm_bist $::bank_gap] + $bank_width}]
    set south_y [snap_up [expr {$band_y + $::south_lane_height + $halo}] 0.42]
    set north_y [snap_up [expr {$south_y + $bank_height + 2.52}] 0.42]
    set lanes_y0 [expr {$north_y + $bank_height + $halo}]

    # Work buffer in the north-east corner, decode chain to its south and west
    set buffer_x [snap_down [expr {$core_x1 - $ring_width}] $site]
    set buffer_y [snap_down [expr {$core_y1 - $ring_height}] 0.42]
    set east_x0 [expr {$ring_x1 + $halo}]
    set east_y1 [expr {$buffer_y - $halo}]
    set decode_x0 [expr {$bank_x1 + $halo}]

    return [dict create \
        front_end [list $core_x0 $front_x1 $core_y0 $core_y1] \
        hb1_field [list $core_x0 $front_x1 $core_y0 $band_y] \
        ingress [list $core_x0 $front_x1 [expr {$band_y - $::ingress_height / 2}] [expr {$band_y + $::ingress_height / 2}]] \
        window_field [list $core_x0 $front_x1 [expr {$band_y + $::ingress_height / 2}] $core_y1] \
        ring_block [list $ring_x0 $ring_x1 $core_y0 $ring_y1] \
        capture_channel [list $ring_x0 $ring_x1 $channel_y0 $channel_y1] \
        south_lanes [list $ring_x0 $bank_x1 $band_y [expr {$south_y - $halo}]] \
        bank_rows [list $ring_x0 $bank_x1 $south_y [expr {$north_y + $bank_height}]] \
        north_lanes [list $ring_x0 $bank_x1 $lanes_y0 $core_y1] \
        peak_field [list $decode_x0 $east_x0 $band_y [expr {$band_y + $::peak_height}]] \
        pbch_field [list $decode_x0 [expr {$buffer_x - $halo}] [expr {$band_y + $::peak_height}] $core_y1] \
        register_pins [list $decode_x0 [expr {$decode_x0 + $::register_width}] [expr {$core_y1 - $::register_height}] $core_y1] \
        east_field [list $east_x0 $core_x1 $core_y0 $east_y1] \
        work_buffer [list $buffer_x [expr {$buffer_x + $ring_width}] $buffer_y [expr {$buffer_y + $ring_height}]] \
    ]
}
proc region {name} {
    return [dict get [plan_regions] $name]
}

# Macro places in placing order: instance, x, y, orientation
proc macro_places {} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ring_pitch [column_pitch RM_IHPSG13_1P_512x64_c2_bm_bist $::halo]
    set bank_pitch [column_pitch RM_IHPSG13_1P_256x32_c2_bm_bist $::bank_gap]
    set places {}

    # Ring: lower row pins north, upper row pins south, both into the channel
    lassign [region ring_block] x0 x1 y0 y1
    lassign [region capture_channel] - - channel_y0 channel_y1
    set upper_y [snap_up [expr {$channel_y1 + $::halo}] 0.42]
    for {set k 0} {$k < 2 * $::ring_columns} {incr k} {
        set inst [macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_capture.g_ring\[$k\]."]
        set x [expr {$x0 + ($k % $::ring_columns) * $ring_pitch}]
        if {$k < $::ring_columns} {
            lappend places $inst $x $y0 MX
        } else {
            lappend places $inst $x $upper_y R0
        }
    }

    # Banks: the north row (MX) faces its lanes to the north, the south row
    # (R0) starts under bank 0 and faces its lanes to the south
    lassign [region bank_rows] x0 x1 south_y y1
    set north_y [expr {$y1 - [[$db findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight] / double($dbu)}]
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        set inst [macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[$lane\]."]
        set column [expr {$lane < $::north_banks ? $lane : $lane - $::north_banks}]
        set x [expr {$x0 + $column * $bank_pitch}]
        if {$lane < $::north_banks} {
            lappend places $inst $x $north_y MX
        } else {
            lappend places $inst $x $south_y R0
        }
    }

    # Work buffer, pins south to the FFT
    lassign [region work_buffer] x0 x1 y0 y1
    lappend places [macro RM_IHPSG13_1P_512x64_c2_bm_bist "u_fft."] $x0 $y0 R0
    return $places
}

# Starting boxes by unit, once the macros stand
# HB1 sits at the channel's west end and HB2 and the window above it, so the
# window meets the lanes at the west end of the bank rows. Each lane starts
# against its bank's pin edge, the south lane across the whole band. The FFT
# spans the east field from the channel's east end to the work buffer, with
# the report and the PSS output at the east pins.
proc unit_seeds {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [region east_field] east_x0 east_x1 east_y0 east_y1
    set strip_x0 [expr {$east_x1 - $::east_pin_strip}]
    set seeds [dict create \
        u_ingress [region ingress] \
        u_hb1 [region hb1_field] \
        u_hb2 [region ingress] \
        u_window [region window_field] \
        g_row [region window_field] \
        u_capture [region capture_channel] \
        u_peak [region peak_field] \
        u_pss_east [list $strip_x0 $east_x1 $east_y0 $east_y1] \
        u_report [list $strip_x0 $east_x1 $east_y0 $east_y1] \
        u_fft [list $east_x0 $strip_x0 $east_y0 $east_y1] \
        u_pbch [region pbch_field] \
        u_regs [region register_pins] \
        u_rst_core [region register_pins] \
        u_rst_cfg [region register_pins] \
    ]
    lassign [region north_lanes] - - north_y0 north_y1
    lassign [region south_lanes] south_x0 south_x1 south_y0 south_y1
    for {set lane 0} {$lane < $::lanes} {incr lane} {
        if {$lane < $::north_banks} {
            set bank [[macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[$lane\]."] getBBox]
            set x0 [expr {[$bank xMin] / double($dbu)}]
            set x1 [expr {[$bank xMax] / double($dbu)}]
            dict set seeds "g_lane\[$lane\]" [list $x0 $x1 $north_y0 $north_y1]
        } else {
            dict set seeds "g_lane\[$lane\]" [list $south_x0 $south_x1 $south_y0 $south_y1]
        }
    }
    return $seeds
}

# Box of the cells that no unit claims
proc spare_seed {} {
    return [region peak_field]
}
