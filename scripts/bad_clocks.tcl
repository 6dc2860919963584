# Routed layout whose clk_core root buffer is cut to the smallest drive, for
# the clock check's self-test
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The root buffer keeps its name and nets, so the extracted wires still fit
foreach pin [[$block findNet clk_core] getITerms] {
    if {[$pin isInputSignal] && [string match sg13g2_buf_* [[[$pin getInst] getMaster] getName]]} {
        set root [$pin getInst]
    }
}
set before [[$root getMaster] getName]
$root swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(BAD_ODB)
puts "bad layout: [$root getName] changed from $before to sg13g2_buf_1"
