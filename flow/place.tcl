source [file dirname [info script]]/setup.tcl

read_db $build/3_pdn.odb
read_sdc $::env(SDC_DIR)/ssbv_flow.sdc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# First placement, by wire length alone and from the plan's arrangement, to
# find where the flops are
source [file dirname [info script]]/seed_units.tcl
global_placement -density 0.68 -skip_initial_place
source [file dirname [info script]]/scan_stitch.tcl

# Port buffers, scan ports included
buffer_ports -inputs -outputs

# Tie cells
# Synthesis leaves one tie-high cell for the reset pins of every flop without
# a reset, the SRAMs' bit masks and other constant pins. The timer takes these
# nets as constants and checks no slew on them, so repair would buffer them
# blindly. Each load gets its own tie cell next to it instead.
repair_tie_fanout

# Timed placement with the chains in place
global_placement -timing_driven -density 0.68 -skip_initial_place

# Repair
# The flow's constraints leave scan_en free, so its net gets a buffer tree here
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Timing at the slow corner with the grade's derates
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $build/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew input} -digits 3 > $build/4_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_place_limits.rpt
set unit_paths_report $build/4_place_unit_paths.rpt
source [file dirname [info script]]/unit_paths.tcl
set unit_map_png $build/4_place_units.png
source [file dirname [info script]]/unit_map.tcl

write_db $build/4_place.odb
write_def $build/4_place.def
