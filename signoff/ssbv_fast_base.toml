# The fast grade's configuration apart from the DRC deck, shared by
# signoff/ssbv_fast.toml and signoff/ssbv_fast_extra.toml
include = "signoff/ssbv_fast.limits.toml"
# The fast grade's design file, which make LEVEL=ssbv_fast derivative-src
# writes from the released sources, the eco1 patch and the fast grade's bench
# and RTL patches; its clocks are 6.51 and 13.02 ns
design = "build/ssbv_fast/design.json"

# Tools' time-outs for a flat block of about 150,000 cells and 14 SRAMs
patience = 4

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/ssbv_fast/1_synth.v"
def = "build/ssbv_fast/6_final.def"
gds = "build/ssbv_fast/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fast/ssbv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/ssbv_shift.sdc"]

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
reason = "lockup latch of scan chain 15, open while clk_cfg is low: it passes the register side's last flop to the clk_core flops of the same chain, and with scan_en low its output feeds only a scan data pin that the flop does not select; the chain shifts at 25 MHz in every grade"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers only OKAY (0b00) and SLVERR (0b10), so the low response bit is always 0; AXI4-Lite has no exclusive access, and every address decodes; the clock does not change the register port"

[[allow]]
what = "unread_input"
names = ["cfg_wstrb[3]"]
reason = "no read-write register has a field in bits 31:24, so the strobe of byte lane 3 selects nothing; the other registers take the whole word, as in release 1.1"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters a two-stage synchronizer on clk_core; the port's bound is one period of 6.51 ns, ignoring clock latency, and it feeds only the first stage"

[[crossing]]
scheme = "synchroniser"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "the register reset is asynchronous at the pin and enters a two-stage synchronizer on clk_cfg; the port's bound is one period of 13.02 ns, ignoring clock latency, and it feeds only the first stage"

# Scan mode bypasses both reset synchronizers, and the tester drives each
# reset directly and holds it while shifting. The sign-off searches no
# crossings in the shift mode, which only shifts the chains, so that mode
# needs no entry of its own; the shift constraints time the reset ports.
