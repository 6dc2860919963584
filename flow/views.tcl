# Hand-off views of the routed block: Liberty for one mode and corner, or the abstract LEF
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output delays.
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set build $::env(BUILD)
set output $::env(VIEW_OUTPUT)

foreach input [list $build/6_final.odb $::env(SDC_DIR)/ssbv_views.sdc] {
    if {![file exists $input]} {
        error "views: no $input"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Abstract LEF
# Every layer that the block uses is closed over the whole die. The hand-off
# script then opens TopMetal2 again apart from the supply pins.
if {[file extension $output] eq ".lef"} {
    read_db $build/6_final.odb
    write_abstract_lef -bloat_occupied_layers $output
} else {
    set corner $::env(VIEW_CORNER)
    set mode $::env(VIEW_MODE)
    set spef $::env(VIEW_SPEF)
    if {![file exists $spef]} {
        error "views: no $spef"
    }

    # The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
    set sram_corner [dict get {slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C
        fast_1p32V_m40C fast_1p32V_m55C} $corner]
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    foreach macro $macros {
        read_liberty $sram/lib/${macro}_$sram_corner.lib
    }
    set_thread_count $::env(THREADS)

    read_db $build/6_final.odb
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_DIR)/ssbv_views.sdc
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ssbv_${mode}_$corner $output
}
