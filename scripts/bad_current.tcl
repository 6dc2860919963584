# Routed layout whose VDD grid is fed down one TopMetal1 strap only, for the
# current check's self-test
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# TopVia2 arrays of VDD, by their distance from the die centre in x
set centre [[$block getDieArea] xCenter]
set arrays {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set cut_layers [lmap part [$box getViaBoxes] {
            if {[[$part getTechLayer] getType] ne "CUT"} continue
            [$part getTechLayer] getName
        }]
        if {[lindex $cut_layers 0] eq "TopVia2"} {
            lappend arrays [list [expr {abs([$box xCenter] - $centre)}] $box]
        }
    }
}
set arrays [lsort -integer -index 0 $arrays]
set keep [lindex $arrays 0 0]
set removed 0
foreach entry $arrays {
    if {[lindex $entry 0] != $keep} {
        odb::dbSBox_destroy [lindex $entry 1]
        incr removed
    }
}
write_db $::env(BAD_ODB)
puts "bad layout: $removed of [llength $arrays] TopVia2 arrays of VDD removed, the strap nearest the centre keeps its own"
