# ssbv scan shift mode at 25 MHz
set sdc_dir [file dirname [info script]]
set core_period 40.0
set cfg_period 40.0

source $sdc_dir/clocks.sdc
source $sdc_dir/grade.sdc

# Shifting holds scan enable and scan mode high, which also bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Every port at 40% of its clock
set obs_input_delay [expr {0.4 * $core_period}]
set stream_output_delay [expr {0.4 * $core_period}]
set cfg_input_delay [expr {0.4 * $cfg_period}]
set cfg_output_delay [expr {0.4 * $cfg_period}]
source $sdc_dir/scan.sdc
source $sdc_dir/ports.sdc
