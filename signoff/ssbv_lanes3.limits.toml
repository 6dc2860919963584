# SSB verifier, three-lane derivative, flat block in IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
# Planned size at LANES = 3 is about 67,000 cells (the planned 103,000 scaled by the
# synthesized counts at 3 and 9 lanes); synthesis settings alone move the count by half.
cells = 134000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_slew_ns = 1.0

# Clocks: functional periods, then scan shift at 25 MHz.
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 15.384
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

# Outline: about 2:1 with the long axis east-west, at 62% starting utilization. The
# released netlist less six lanes gives about 1.95 mm2 of cells at the scan-flop area
# and 0.90 mm2 of macros, so a core of about 4.60 mm2 and a die of about 4.73 mm2;
# the bound allows 2.5% for that estimate.
[[goal]]
figure = "die_area_um2"
max = 4850000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2

# Exactly the eight SRAM macros: three 256x32 banks and five 512x64 (898,977 um2),
# so that a nine-lane build cannot pass.
[[goal]]
figure = "macro_area_um2"
min = 895000
max = 900000

# Testbench figures: forward latency exactly 3 cycles, PSS report within 80 cycles,
# and every window searched for exactly six of the 18 hypotheses, all 18 in three steps.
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
min = 6
max = 6
