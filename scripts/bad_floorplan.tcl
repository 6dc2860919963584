# Layout made bad on purpose for the self-test of the floorplan and
# routed-layout checks: BAD_KIND macro drops the last lane's bank, core
# narrows the core to 1,000 um, below any level's ring fit
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(BAD_KIND) {
    macro {
        set lane [expr {$::env(LANES) - 1}]
        set found {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {[[$inst getMaster] isBlock] && [string first "g_lane\[$lane\]." $name] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            puts "bad layout: [llength $found] banks of lane $lane"
            exit 1
        }
        set name [[lindex $found 0] getName]
        odb::dbInst_destroy [lindex $found 0]
        puts "bad layout: bank $name removed"
    }
    core {
        set core [$block getCoreArea]
        $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [expr {[$core xMin] + 1000 * $dbu}] [$core yMax]]
        puts "bad layout: core narrowed to 1000 um"
    }
    default {
        puts "bad layout: unknown BAD_KIND $::env(BAD_KIND)"
        exit 1
    }
}
write_db $::env(BAD_ODB)
