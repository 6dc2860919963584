# Long-life grade: 5% OCV and 6% aging on late paths, 5% OCV on early ones
set_timing_derate -late -cell_delay 1.11
set_timing_derate -late -net_delay 1.11
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# Slew and fanout limits
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
set_max_fanout 8 [current_design]
