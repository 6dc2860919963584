# Kit views, corners and parasitics shared by the layout steps
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set macros $::env(MACROS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

# Cells the kit keeps for special uses
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set_thread_count $::env(THREADS)
set build $::env(BUILD)

source [file dirname [info script]]/via_resistance.tcl
