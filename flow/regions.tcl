# Placement grid and macro halo, the same at every level
set site_width 0.48
set row_height 3.78
set halo 40.0

# Lanes of this build. The first (LANES + 1) / 2 banks form the north row.
set lanes $::env(LANES)
set north_banks [expr {($lanes + 1) / 2}]

# The level's own plan: its regions, ring arrangement, macro places and
# starting boxes by unit
source [file dirname [info script]]/plan_$::env(LEVEL).tcl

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
