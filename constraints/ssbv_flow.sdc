# ssbv layout flow: the functional constraints, with the shift paths timed too
# The flow repairs against one set of constraints. Leaving scan_en free gives
# its net a buffer tree and times the scan inputs of the flops for hold, and
# timing hold from the reset ports covers the paths that shift mode times,
# where the tester drives the resets directly. The sign-off modes stay as
# they are.
source [file dirname [info script]]/ssbv_func.sdc

unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Data slew is built to 0.8 ns, a fifth inside the grade's limit, because the
# sign-off extraction reads long routed nets up to 15% slower than the
# flow's own, and repair after routing acts only on a broken limit
set_max_transition 0.8 [current_design]

# Transfers between the clocks get the integration notes' clock-pin allowance
# of 0.10 ns as hold uncertainty on top of the 0.05 ns of every path, so that
# hold repair leaves them the allowance that the cross-clock hold check holds
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.15 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
