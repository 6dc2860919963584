include = "signoff/ssbv_eco1.limits.toml"
# The patched copy of the design file, which make eco-src writes
design = "build/ssbv_eco1/design.json"

# Tools' time-outs for a flat block of about 100,000 cells and 14 SRAMs
patience = 4

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ssbv_eco1/1_synth.v"
def = "build/ssbv_eco1/6_final.def"
gds = "build/ssbv_eco1/6_final.gds"

# The ECO keeps the released layout's pins, their order, the outline and
# every released cell's place
[frozen]
start = "build/ssbv/6_final.def"
keep = ["placement", "pins", "pin_order", "outline"]
except = []
reason = "cells of the replaced cones, removed once nothing read them, and fillers of the gaps that new cells took"

# The ECO's own bounds, from the plan of the patched synthesis (build/ssbv_eco1/
# eco_plan.rpt, line "bounds"): 1,390 planned cells, 788 released cells in the
# cones of the changed registers, and 2,497 nets that the change touches. Cells
# added may be twice the planned cells, for repair buffers and antenna diodes;
# cells removed at most the released cone cells; nets rerouted three times the
# touched nets, for the neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2780

[[goal]]
figure = "cells_removed"
max = 788

[[goal]]
figure = "nets_rerouted"
max = 7491

[[mode]]
name = "func"
sdc = ["constraints/ssbv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbv_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch of scan chain 15, open while clk_cfg is low: it passes the register side's last flop to the clk_core flops of the same chain, and with scan_en low its output feeds only a scan data pin that the flop does not select"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers only OKAY (0b00) and SLVERR (0b10), so the low response bit is always 0; AXI4-Lite has no exclusive access, and every address decodes"

[[allow]]
what = "unread_input"
names = ["cfg_wstrb[3]"]
reason = "no read-write register has a field in bits 31:24, so the strobe of byte lane 3 selects nothing; the other registers take the whole word"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-stage synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "the register reset is asynchronous at the pin and enters a two-stage synchronizer on clk_cfg"

# Scan mode bypasses both reset synchronizers, and the tester drives each
# reset directly and holds it while shifting. The sign-off searches no
# crossings in the shift mode, which only shifts the chains, so that mode
# needs no entry of its own; the shift constraints time the reset ports.

# The kit's extra DRC rules, which a release run over 10,000 cells leaves
# out, apply to every other whole run; at this size they take over two hours.
[decks]
extra_rules = true
