source [file dirname [info script]]/corners.tcl

read_db $build/6_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/ssbv_flow.sdc
set_propagated_clock [all_clocks]

# Checks of the routed layout
check_placement -verbose
check_antennas -report_file $build/6_final_antennas.rpt
detailed_route -check_only -output_drc $build/6_final_drc.rpt

# Hand-off files, written ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# Parasitics
# The kit's extraction rules hold one model, so one SPEF serves both corners.
extract_parasitics
write_spef $build/6_final.spef
read_spef $build/6_final.spef

set stage 6_final
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/clock_report.tcl
