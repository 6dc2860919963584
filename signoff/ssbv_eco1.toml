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
    "rebuffer37099",
    "rebuffer37103",
    "rebuffer38632",
    "rebuffer38640",
    "rebuffer38642",
    "rebuffer38644",
    "rebuffer38651",
    "rebuffer38652",
    "rebuffer38653",
    "rebuffer38656",
    "rebuffer38660",
    "rebuffer38662",
    "rebuffer38672",
    "rebuffer38677",
    "rebuffer38678",
    "rebuffer38683",
    "rebuffer38684",
    "rebuffer39848",
    "rebuffer39849",
    "rebuffer41504",
    "rebuffer41505",
    "rebuffer41506",
    "rebuffer41507",
    "rebuffer41508",
    "rebuffer41509",
    "rebuffer41510",
    "rebuffer41511",
    "rebuffer41512",
    "rebuffer41513",
    "rebuffer41514",
    "rebuffer41515",
    "rebuffer41516",
    "rebuffer41774",
    "rebuffer41777",
    "rebuffer41839",
    "rebuffer41840",
    "rebuffer41841",
    "rebuffer41843",
    "rebuffer41844",
    "rebuffer41845",
    "rebuffer41846",
    "rebuffer41848",
    "rebuffer41849",
    "rebuffer54351",
    "rebuffer54519",
    "rebuffer54886",
    "rebuffer55171",
    "rebuffer61618",
    "rebuffer61775",
    "rebuffer61879",
    "rebuffer62196",
    "rebuffer67697",
    "rebuffer67742",
    "rebuffer67850",
    "rebuffer67851",
    "rebuffer67852",
    "remap63451",
    "remap63516",
    "remap63526",
    "remap63527",
    "remap63528",
    "remap63529",
    "remap63530",
    "remap63599",
    "remap63600",
    "remap63711",
    "remap63908",
    "remap63909",
    "remap63919",
    "remap63925",
    "remap64564",
    "u_regs._1868_",
    "u_regs._1870_",
    "u_regs._1871_",
    "u_regs._1877_",
    "u_regs._1884_",
    "u_regs._1886_",
    "u_regs._1887_",
    "u_regs._1888_",
    "u_regs._1889_",
    "u_regs._1890_",
    "u_regs._1924_",
    "u_regs._1929_",
    "u_regs._1931_",
    "u_regs._1932_",
    "u_regs._1936_",
    "u_regs._1937_",
    "u_regs._2085_",
    "u_regs._2087_",
    "u_regs._2093_",
    "u_regs._2488_",
    "u_regs._2491_",
    "u_regs._2492_",
    "u_regs._2493_",
    "u_regs._2630_",
    "u_regs._2643_",
    "u_regs._2644_",
    "u_regs._2645_",
    "u_regs._2646_",
    "u_regs._2717_",
    "u_regs._2734_",
    "u_regs._2735_",
    "u_regs._2736_",
    "u_regs._2737_",
    "u_regs._2738_",
    "u_regs._2739_",
    "u_regs._2741_",
    "u_regs._2784_",
    "u_regs._2825_",
    "u_regs._2936_",
    "u_regs._2937_",
    "u_regs._2964_",
    "u_regs._2965_",
    "u_regs._2966_",
    "u_regs._2967_",
    "u_regs._2968_",
    "u_regs._2969_",
    "u_regs._2970_",
    "u_regs._2971_",
    "u_regs._3106_",
    "u_regs._3107_",
    "u_regs._3108_",
    "u_regs._3127_",
    "u_regs._3128_",
    "u_report._3014_",
    "u_report._3027_",
    "u_report._3085_",
    "u_report._3086_",
    "u_report._3087_",
    "u_report._3088_",
    "u_report._3089_",
    "u_report._3090_",
    "u_report._3091_",
    "u_report._3194_",
    "u_report._3195_",
    "u_report._3196_",
    "u_report._3197_",
    "u_report._3198_",
    "u_report._3199_",
    "u_report._3200_",
    "u_report._3201_",
    "u_report._3202_",
    "u_report._3203_",
    "u_report._3204_",
    "u_report._3205_",
    "u_report._3206_",
    "u_report._3207_",
    "u_report._3208_",
    "u_report._3209_",
    "u_report._3225_",
    "u_report._3226_",
    "u_report._3227_",
    "u_report._3228_",
    "u_report._3350_",
    "u_report._3356_",
    "u_report._3383_",
    "u_report._3400_",
    "u_report._3415_",
    "u_report._3416_",
    "u_report._3417_",
    "u_report._3431_",
    "u_report._3432_",
    "u_report._3433_",
    "u_report._3435_",
    "u_report._3436_",
    "u_report._3437_",
    "u_report._3438_",
    "u_report._3440_",
    "u_report._3441_",
    "u_report._3442_",
    "u_report._3443_",
    "u_report._3444_",
    "u_report._3445_",
    "u_report._3446_",
    "u_report._3447_",
    "u_report._3448_",
    "u_report._3449_",
    "u_report._3450_",
    "u_report._3451_",
    "u_report._3452_",
    "u_report._3453_",
    "u_report._3455_",
    "u_report._3458_",
    "u_report._3526_",
    "u_report._3527_",
    "u_report._3528_",
    "u_report._3529_",
    "u_report._3530_",
    "u_report._3531_",
    "u_report._3532_",
    "u_report._3533_",
    "u_report._3534_",
    "u_report._3535_",
    "u_report._3536_",
    "u_report._3537_",
    "u_report._3538_",
    "u_report._3539_",
    "u_report._3540_",
    "u_report._3541_",
    "u_report._3542_",
    "u_report._3543_",
    "u_report._3544_",
    "u_report._3545_",
    "u_report._3546_",
    "u_report._3547_",
    "u_report._3548_",
    "u_report._3549_",
    "u_report._3550_",
    "u_report._3551_",
    "u_report._3552_",
    "u_report._3553_",
    "u_report._3554_",
    "u_report._3555_",
    "u_report._3556_",
    "u_report._3557_",
    "u_report._3558_",
    "u_report._3559_",
    "u_report._3560_",
    "u_report._3561_",
    "u_report._3562_",
    "u_report._3563_",
    "u_report._3564_",
    "u_report._3565_",
    "u_report._3566_",
    "u_report._3567_",
    "u_report._3568_",
    "u_report._3569_",
    "u_report._3570_",
    "u_report._3571_",
    "u_report._3572_",
    "u_report._3573_",
    "u_report._3574_",
    "u_report._3575_",
    "u_report._3576_",
    "u_report._3577_",
    "u_report._3588_",
    "u_report._3589_",
    "u_report._3590_",
    "u_report._3591_",
    "u_report._3592_",
    "u_report._3593_",
    "u_report._3594_",
    "u_report._3595_",
    "u_report._3596_",
    "u_report._3597_",
    "u_report._3598_",
    "u_report._3599_",
    "u_report._3600_",
    "u_report._3601_",
    "u_report._3602_",
    "u_report._3603_",
    "u_report._3604_",
    "u_report._3605_",
    "u_report._3606_",
    "u_report._3608_",
    "u_report._3609_",
    "u_report._3610_",
    "u_report._3611_",
    "u_report._3612_",
    "u_report._3613_",
    "u_report._3614_",
    "u_report._3615_",
    "u_report._3616_",
    "u_report._3617_",
    "u_report._3618_",
    "u_report._3619_",
    "u_report._3620_",
    "u_report._3622_",
    "u_report._3623_",
    "u_report._3624_",
    "u_report._3625_",
    "u_report._3626_",
    "u_report._3627_",
    "u_report._3628_",
    "u_report._3629_",
    "u_report._3630_",
    "u_report._3631_",
    "u_report._3632_",
    "u_report._3633_",
    "u_report._3634_",
    "u_report._3635_",
    "u_report._3636_",
    "u_report._3637_",
    "u_report._3638_",
    "u_report._3639_",
    "u_report._3642_",
    "u_report._3644_",
    "u_report._3645_",
    "u_report._3646_",
    "u_report._3647_",
    "u_report._3648_",
    "u_report._3650_",
    "u_report._3651_",
    "u_report._3653_",
    "u_report._3654_",
    "u_report._3655_",
    "u_report._3656_",
    "u_report._3659_",
    "u_report._3661_",
    "u_report._3662_",
    "u_report._3663_",
    "u_report._3664_",
    "u_report._3666_",
    "u_report._3668_",
    "u_report._3670_",
    "u_report._3671_",
    "u_report._3672_",
    "u_report._3673_",
    "u_report._3676_",
    "u_report._3678_",
    "u_report._3679_",
    "u_report._3681_",
    "u_report._3683_",
    "u_report._3684_",
    "u_report._3685_",
    "u_report._3686_",
    "u_report._3687_",
    "u_report._3688_",
    "u_report._3689_",
    "u_report._3690_",
    "u_report._3691_",
    "u_report._3712_",
    "u_report._3713_",
    "u_report._3714_",
    "u_report._3715_",
    "u_report._3716_",
    "u_report._3717_",
    "u_report._3718_",
    "u_report._3720_",
    "u_report._3721_",
    "u_report._3722_",
    "u_report._3723_",
    "u_report._3724_",
    "u_report._3725_",
    "u_report._3726_",
    "u_report._3878_",
    "u_report._3880_",
    "u_report._3881_",
    "u_report._3882_",
    "u_report._3883_",
    "u_report._3884_",
    "u_report._3885_",
    "u_report._3886_",
    "u_report._3887_",
    "u_report._3889_",
    "u_report._3890_",
    "u_report._3891_",
    "u_report._3892_",
    "u_report._3893_",
    "u_report._3894_",
    "u_report._3895_",
    "u_report._3896_",
    "u_report._3897_",
    "u_report._3898_",
    "u_report._3899_",
    "u_report._3900_",
    "u_report._3902_",
    "u_report._3921_",
    "u_report._4301_",
    "u_report._4302_",
    "u_report._4303_",
    "u_report._4304_",
    "u_report._4305_",
    "u_report._4306_",
    "u_report._4307_",
    "u_report._4308_",
    "u_report._4309_",
    "u_report._4310_",
    "u_report._4311_",
    "u_report._4312_",
    "u_report._4485_",
    "u_report._4487_",
    "u_report._4488_",
    "u_report._4489_",
    "u_report._4490_",
    "u_report._4491_",
    "u_report._4492_",
    "u_report._4493_",
    "u_report._4495_",
    "u_report._4496_",
    "u_report._4497_",
    "u_report._4498_",
    "u_report._4499_",
    "u_report._4500_",
    "u_report._4519_",
    "u_report._4520_",
    "u_report._4575_",
    "u_report._4603_",
    "u_report._4879_",
]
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
