# Long-life grade
# Aging stacks on OCV, so the late derate is their product, 1.05 x 1.06 =
# 1.113, not their sum; early paths take the 5% OCV alone.
set_timing_derate -late -cell_delay 1.113
set_timing_derate -late -net_delay 1.113
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Slew and fanout limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]
