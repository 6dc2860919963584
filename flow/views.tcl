# Hand-off views of the routed block: abstract LEF, and Liberty for one corner
# Each corner is written in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output delays.
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)
set corner $::env(VIEW_CORNER)
set build $::env(BUILD)
set views $::env(VIEWS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_$sram_corner.lib
}
set_thread_count $::env(THREADS)

read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/ssbv_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name ssbv_$cell_corner $views/ssbv_$cell_corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $views/ssbv.lef
}
