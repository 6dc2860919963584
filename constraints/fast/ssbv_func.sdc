# ssbv fast grade functional mode, 153.6 MHz
set sdc_dir [file dirname [info script]]/..
set core_period 6.510
set cfg_period 13.020

source $sdc_dir/clocks.sdc
source $sdc_dir/grade.sdc

# Scan shift and the reset bypass stay off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Port budgets, in ns as for the block
set obs_input_delay 2.7
set stream_output_delay 4.2
set cfg_input_delay 6.9
set cfg_output_delay 6.9
source $sdc_dir/scan.sdc
source $sdc_dir/ports.sdc

# The reset ports are asynchronous and feed only the first stages of the
# reset synchronizers, so they get a one-period bound and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# The RTL never accesses a 512x64 macro in the cycle after a read and captures
# its output exactly two cycles after the read; a testbench assertion checks
# that rule. The derated read of 7.15 ns fits the two periods of 13.02 ns.
set wide_memories [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set wide_memory_outputs [get_pins -of_objects $wide_memories -filter "direction == output"]
set_multicycle_path -setup 2 -through $wide_memory_outputs
set_multicycle_path -hold 1 -through $wide_memory_outputs
