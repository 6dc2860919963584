# SSB verifier, fast grade at 153.6 MHz, flat block in IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
# Planned size is about 103,000 cells; synthesis settings alone move the count by half.
cells = 206000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0

# Clocks: functional periods at 153.6 MHz and 76.8 MHz, then scan shift at 25 MHz.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.510
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 13.020
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# Port budgets in functional mode.
[[timing.port]]
name = ["obs_*"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["fwd_*", "pss_*", "rpt_*"]
modes = ["func"]
output_ns = [0.0, 4.2]
load_ff = 20.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

# Every other port and mode, drivers and loads.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Outline: within 7 mm2, about 2:1 with the long axis east-west, at 62% starting
# utilization of the fast grade's own netlist.
[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2

# All fourteen SRAM macros: nine 256x32 banks and five 512x64.
[[goal]]
figure = "macro_area_um2"
min = 1195000

# Testbench figures: forward latency exactly 3 cycles, PSS report within 80 cycles,
# and every window searched for three N_ID2 at six frequency offsets.
[[goal]]
figure = "bench_min_fwd_min_cycles"
min = 3

[[goal]]
figure = "bench_max_fwd_max_cycles"
max = 3

[[goal]]
figure = "bench_max_pss_cycles"
max = 80

[[goal]]
figure = "bench_hyp_per_window"
min = 18
