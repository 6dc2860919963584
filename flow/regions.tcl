# Regions of the plan, drawn for a 3,450 x 1,725 um die: x0 x1 y0 y1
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

# Lanes of this build. The top puts the first (LANES + 1) / 2 lanes in the
# north row, as the plan's banks 0 to 4 at LANES = 9.
set lanes $::env(LANES)
set north_banks [expr {($lanes + 1) / 2}]

# A box in the plan's coordinates, or a region by name, scaled to this die,
# in um: x0 x1 y0 y1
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

# The one macro of a master whose instance name starts with a prefix
proc macro {master prefix} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] ne $master || [string first $prefix $name] != 0} continue
        set inst
    }]
    if {[llength $found] != 1} {
        error "regions: $prefix of $master matches [llength $found] macros"
    }
    return [lindex $found 0]
}
