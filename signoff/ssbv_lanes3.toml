include = "signoff/ssbv_lanes3.limits.toml"
# The derivative's design file, which make LEVEL=ssbv_lanes3 derivative-src
# writes from the released sources, the eco1 patch and the derivative's patch;
# it sets SSBV_LANES to 3
design = "build/ssbv_lanes3/design.json"

# Tools' time-outs for a flat block of about 70,000 cells and 8 SRAMs
patience = 4

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ssbv_lanes3/1_synth.v"
def = "build/ssbv_lanes3/6_final.def"
gds = "build/ssbv_lanes3/6_final.gds"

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
reason = "lockup latch of scan chain 15, open while clk_cfg is low: it passes the register side's last flop to the clk_core flops of the same chain, and with scan_en low its output feeds only a scan data pin that the flop does not select; at three lanes the register side still heads one chain of 16"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers only OKAY (0b00) and SLVERR (0b10), so the low response bit is always 0; AXI4-Lite has no exclusive access, and every address decodes; the lane count does not change the register port"

[[allow]]
what = "unread_input"
names = ["cfg_wstrb[3]"]
reason = "no read-write register has a field in bits 31:24, so the strobe of byte lane 3 selects nothing; the other registers take the whole word; the lane count changes no register field"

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
# out, apply to every other whole run.
[decks]
extra_rules = true
