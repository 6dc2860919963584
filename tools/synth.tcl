# Synthesis at the slow corner with inferred clock gates
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries: standard cells first, since they set the units, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd*}

# Registers stay as the RTL names them, none joined or dropped as constant
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# Units keep their names in the flat netlist for placement and cell counts
set_keep_hierarchy -all -across

set includes {}
foreach folder $::env(RTL_INCLUDES) {
    lappend includes -include $folder
}
# The design file's defines, the lane count of a derivative among them
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : ""}] {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$includes {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# Five points of late derate over the grade's leave room for the wires and
# buffers that placement adds
set_timing_derate -late -cell_delay 1.16

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/1_synth_hints

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells_by_module.txt
report_cell_usage -flat > $out/synth_cells.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/1_synth.v
write_hints $out/1_synth_hints
