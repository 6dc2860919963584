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
except = [
    "hold73608",
    "rebuffer39164",
    "rebuffer40306",
    "rebuffer40307",
    "rebuffer40308",
    "rebuffer40309",
    "rebuffer40310",
    "rebuffer40311",
    "rebuffer40313",
    "rebuffer40319",
    "rebuffer40320",
    "rebuffer40321",
    "rebuffer40330",
    "rebuffer40331",
    "rebuffer40332",
    "rebuffer41406",
    "rebuffer41407",
    "rebuffer41408",
    "rebuffer41409",
    "rebuffer41410",
    "rebuffer41411",
    "rebuffer41412",
    "rebuffer41735",
    "rebuffer41736",
    "rebuffer41737",
    "rebuffer41738",
    "rebuffer41739",
    "rebuffer41740",
    "rebuffer41741",
    "rebuffer41742",
    "rebuffer41743",
    "rebuffer41753",
    "rebuffer41754",
    "rebuffer41755",
    "rebuffer41756",
    "rebuffer41757",
    "rebuffer41758",
    "rebuffer41760",
    "rebuffer55158",
    "rebuffer55305",
    "rebuffer55756",
    "rebuffer61252",
    "rebuffer61254",
    "rebuffer61961",
    "u_regs._1800_",
    "u_regs._1889_",
    "u_regs._1893_",
    "u_regs._1894_",
    "u_regs._1895_",
    "u_regs._2001_",
    "u_regs._2002_",
    "u_regs._2003_",
    "u_regs._2004_",
    "u_regs._2005_",
    "u_regs._2024_",
    "u_regs._2056_",
    "u_regs._2171_",
    "u_regs._2348_",
    "u_regs._2361_",
    "u_regs._2373_",
    "u_regs._2453_",
    "u_regs._2454_",
    "u_regs._2560_",
    "u_regs._2746_",
    "u_regs._2748_",
    "u_regs._2749_",
    "u_regs._2750_",
    "u_regs._2754_",
    "u_regs._2755_",
    "u_regs._2861_",
    "u_regs._2866_",
    "u_regs._3134_",
    "u_regs._3205_",
    "u_regs._3206_",
    "u_regs._3223_",
    "u_regs._3224_",
    "u_regs._3225_",
    "u_regs._3254_",
    "u_regs._3255_",
    "u_regs._3274_",
    "u_regs._3275_",
    "u_regs._3276_",
    "u_regs._3277_",
    "u_regs._3278_",
    "u_regs._3279_",
    "u_regs._3280_",
    "u_regs._3281_",
    "u_regs._3362_",
    "u_regs._3363_",
    "u_regs._3364_",
    "u_regs._3365_",
    "u_regs._3376_",
    "u_regs._3388_",
    "u_regs._3389_",
    "u_regs._3390_",
    "u_regs._3391_",
    "u_report._3299_",
    "u_report._3300_",
    "u_report._3301_",
    "u_report._3302_",
    "u_report._3303_",
    "u_report._3304_",
    "u_report._3383_",
    "u_report._3395_",
    "u_report._3401_",
    "u_report._3411_",
    "u_report._3468_",
    "u_report._3483_",
    "u_report._3490_",
    "u_report._3491_",
    "u_report._3492_",
    "u_report._3493_",
    "u_report._3494_",
    "u_report._3495_",
    "u_report._3496_",
    "u_report._3497_",
    "u_report._3498_",
    "u_report._3499_",
    "u_report._3500_",
    "u_report._3501_",
    "u_report._3502_",
    "u_report._3503_",
    "u_report._3504_",
    "u_report._3505_",
    "u_report._3506_",
    "u_report._3507_",
    "u_report._3508_",
    "u_report._3509_",
    "u_report._4078_",
    "u_report._4084_",
    "u_report._4113_",
    "u_report._4114_",
    "u_report._4115_",
    "u_report._4116_",
    "u_report._4117_",
    "u_report._4118_",
    "u_report._4119_",
    "u_report._4120_",
    "u_report._4121_",
    "u_report._4122_",
    "u_report._4123_",
    "u_report._4124_",
    "u_report._4125_",
    "u_report._4126_",
    "u_report._4127_",
    "u_report._4128_",
    "u_report._4129_",
    "u_report._4130_",
    "u_report._4131_",
    "u_report._4132_",
    "u_report._4133_",
    "u_report._4134_",
    "u_report._4135_",
    "u_report._4136_",
    "u_report._4137_",
    "u_report._4138_",
    "u_report._4139_",
    "u_report._4140_",
    "u_report._4141_",
    "u_report._4142_",
    "u_report._4143_",
    "u_report._4144_",
    "u_report._4145_",
    "u_report._4146_",
    "u_report._4147_",
    "u_report._4148_",
    "u_report._4149_",
    "u_report._4150_",
    "u_report._4151_",
    "u_report._4152_",
    "u_report._4153_",
    "u_report._4154_",
    "u_report._4155_",
    "u_report._4156_",
    "u_report._4157_",
    "u_report._4158_",
    "u_report._4159_",
    "u_report._4161_",
    "u_report._4162_",
    "u_report._4163_",
    "u_report._4164_",
    "u_report._4165_",
    "u_report._4166_",
    "u_report._4167_",
    "u_report._4169_",
    "u_report._4170_",
    "u_report._4171_",
    "u_report._4172_",
    "u_report._4173_",
    "u_report._4174_",
    "u_report._4175_",
    "u_report._4176_",
    "u_report._4178_",
    "u_report._4179_",
    "u_report._4181_",
    "u_report._4182_",
    "u_report._4184_",
    "u_report._4185_",
    "u_report._4187_",
    "u_report._4188_",
    "u_report._4190_",
    "u_report._4191_",
    "u_report._4193_",
    "u_report._4199_",
    "u_report._4200_",
    "u_report._4310_",
    "u_report._4386_",
    "u_report._4387_",
    "u_report._4388_",
    "u_report._4389_",
    "u_report._4390_",
    "u_report._4391_",
    "u_report._4392_",
    "u_report._4393_",
    "u_report._4394_",
    "u_report._4395_",
    "u_report._4396_",
    "u_report._4397_",
    "u_report._4398_",
    "u_report._4399_",
    "u_report._4400_",
    "u_report._4401_",
    "u_report._4402_",
    "u_report._4403_",
    "u_report._4404_",
    "u_report._4405_",
    "u_report._4406_",
    "u_report._4407_",
    "u_report._4408_",
    "u_report._4409_",
    "u_report._4410_",
    "u_report._4411_",
    "u_report._4412_",
    "u_report._4413_",
    "u_report._4414_",
    "u_report._4415_",
    "u_report._4416_",
    "u_report._4417_",
    "u_report._4418_",
    "u_report._4434_",
    "u_report._4435_",
    "u_report._4593_",
    "u_report._4594_",
    "u_report._4595_",
    "u_report._4596_",
    "u_report._4597_",
    "u_report._4598_",
    "u_report._4599_",
    "u_report._4600_",
    "u_report._4601_",
    "u_report._4602_",
    "u_report._4603_",
    "u_report._4604_",
    "u_report._4605_",
    "u_report._4632_",
    "u_report._4664_",
    "u_report._4665_",
    "u_report._4666_",
    "u_report._4667_",
    "u_report._4668_",
    "u_report._4669_",
    "u_report._4670_",
    "u_report._4671_",
    "u_report._4672_",
    "u_report._4673_",
    "u_report._4674_",
    "u_report._4675_",
    "u_report._4676_",
    "u_report._4677_",
    "u_report._4678_",
    "u_report._4679_",
    "u_report._4680_",
    "u_report._4681_",
    "u_report._4682_",
    "u_report._4683_",
    "u_report._4684_",
    "u_report._4685_",
    "u_report._4687_",
    "u_report._4689_",
    "u_report._4690_",
    "u_report._4691_",
    "u_report._4692_",
    "u_report._4693_",
    "u_report._4694_",
    "u_report._4695_",
    "u_report._4696_",
    "u_report._4697_",
    "u_report._4698_",
    "u_report._4699_",
    "u_report._4700_",
    "u_report._4701_",
    "u_report._4702_",
    "u_report._4703_",
    "u_report._4704_",
    "u_report._4705_",
    "u_report._4706_",
    "u_report._4707_",
    "u_report._4708_",
    "u_report._4709_",
    "u_report._4710_",
    "u_report._4711_",
    "u_report._4712_",
    "u_report._4713_",
    "u_report._4714_",
    "u_report._4715_",
    "u_report._4716_",
    "u_report._4717_",
    "u_report._4718_",
    "u_report._4719_",
    "u_report._4720_",
    "u_report._4721_",
    "u_report._4722_",
    "u_report._4723_",
    "u_report._4724_",
    "u_report._4725_",
    "u_report._4726_",
    "u_report._4727_",
    "u_report._4728_",
    "u_report._4729_",
    "u_report._4730_",
    "u_report._4731_",
    "u_report._4732_",
    "u_report._4733_",
    "u_report._4734_",
    "u_report._4735_",
    "u_report._4736_",
    "u_report._4741_",
    "u_report._4742_",
    "u_report._4760_",
    "u_report._4761_",
    "u_report._4787_",
    "u_report._4788_",
    "u_report._4789_",
    "u_report._4790_",
    "u_report._4791_",
    "u_report._4792_",
    "u_report._4793_",
    "u_report._4794_",
    "u_report._4795_",
    "u_report._4796_",
    "u_report._4797_",
    "u_report._4864_",
    "u_report._4930_",
    "u_report._4942_",
    "u_report._4943_",
    "u_report._4944_",
    "u_report._4945_",
    "u_report._4946_",
    "u_report._4947_",
    "u_report._4948_",
    "u_report._4956_",
    "u_report._4957_",
    "u_report._4958_",
    "u_report._4959_",
    "u_report._4960_",
    "u_report._4961_",
    "u_report._4962_",
    "u_report._4963_",
    "u_report._4976_",
    "u_report._4979_",
    "u_report._4987_",
    "u_report._4988_",
    "u_report._4998_",
    "u_report._4999_",
    "u_report._5011_",
    "u_report._5012_",
    "u_report._5013_",
    "u_report._5014_",
    "u_report._5057_",
    "u_report._5063_",
    "u_report._5064_",
    "u_report._5065_",
    "u_report._5066_",
    "u_report._5067_",
    "u_report._5068_",
    "u_report._5069_",
    "u_report._5070_",
    "u_report._5071_",
    "u_report._5072_",
    "u_report._5073_",
    "u_report._5074_",
    "u_report._5094_",
]
reason = "cells of the replaced cones, removed once nothing read them, and fillers of the gaps that new cells took"

# The ECO's own bounds, from the plan of the patched synthesis (build/ssbv_eco1/
# eco_plan.rpt, line "bounds"): 1,331 planned cells, 833 released cells in the
# cones of the changed registers, and 2,483 nets that the change touches. Cells
# added may be twice the planned cells, for repair buffers and antenna diodes;
# cells removed at most the released cone cells; nets rerouted three times the
# touched nets, for the neighbours that the router moves.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2662

[[goal]]
figure = "cells_removed"
max = 833

[[goal]]
figure = "nets_rerouted"
max = 7449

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
