# Starting places by unit
# Before the first placement each cell is put at a random spot in its unit's
# part of the plan, so that placement starts from the plan's arrangement and
# refines it by the netlist. Each lane starts against its bank's pin edge.
source [file dirname [info script]]/regions.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bank [[macro RM_IHPSG13_1P_256x32_c2_bm_bist "g_lane\[$lane\]."] getBBox]
    set x0 [expr {[$bank xMin] / double($dbu)}]
    set x1 [expr {[$bank xMax] / double($dbu)}]
    if {$lane < $north_banks} {
        dict set seeds "g_lane\[$lane\]" [list $x0 $x1 $north_y0 $north_y1]
    } else {
        dict set seeds "g_lane\[$lane\]" [list $x0 $x1 $south_y0 $south_y1]
    }
}
lassign [region north_band] x0 x1 y0 y1
set middle [list [expr {0.4 * $x1}] [expr {0.6 * $x1}] [expr {$y0 - 400}] $y0]

expr {srand(1)}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set unit [lindex [split $name .] 0]
    if {[string first . $name] < 0 || ![dict exists $seeds $unit]} {
        regsub {\[\d+\]$} $unit {} unit
    }
    set box [expr {[dict exists $seeds $unit] ? [dict get $seeds $unit] : $middle}]
    lassign $box x0 x1 y0 y1
    set x [expr {round(($x0 + rand() * ($x1 - $x0)) * $dbu)}]
    set y [expr {round(($y0 + rand() * ($y1 - $y0)) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
