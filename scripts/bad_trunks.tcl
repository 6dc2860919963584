# Routed layout with faults on three clock trunk nets, for the trunk check's self-test
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [$block getDbUnitsPerMicron]

# Trunk rule dropped from the root net of clk_cfg
[$block findNet clk_cfg] setNonDefaultRule NULL

# A 20 um Metal2 run and a 12 um Metal5 run at the default width next to a
# pin of the first trunk of clk_core, and a 2 um narrow Metal5 piece 40 um
# away from it
set net [$block findNet clknet_0_clk_core]
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
if {!$found} {
    error "no location for a pin of clknet_0_clk_core"
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $um}]
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 12 * $um}] $y
$encoder newPath [$tech findLayer Metal5] ROUTED
$encoder addPoint [expr {$x + 30 * $um}] [expr {$y + 40 * $um}]
$encoder addPoint [expr {$x + 32 * $um}] [expr {$y + 40 * $um}]
$encoder end

# 2.5 um Metal3 stubs on the clk_core root net, each short enough to pass as
# pin access but together a fifth of the net's wire, over the share allowed
# below Metal4 whatever the net's length
set net [$block findNet clk_core]
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
if {!$found} {
    error "no location for a pin of clk_core"
}
set stubs [expr {max(30, int(ceil(0.2 * [[$net getWire] getLength] / (2.5 * $um))))}]
$encoder append [$net getWire]
for {set stub 0} {$stub < $stubs} {incr stub} {
    $encoder newPath [$tech findLayer Metal3] ROUTED
    $encoder addPoint $x [expr {$y + $stub * $um}]
    $encoder addPoint [expr {$x + 5 * $um / 2}] [expr {$y + $stub * $um}]
}
$encoder end

write_db $::env(BAD_ODB)
puts "bad layout: clk_cfg without the trunk rule, clknet_0_clk_core with 20 um on Metal2 and narrow Metal5, clk_core with [format %.1f [expr {2.5 * $stubs}]] um of Metal3 stubs"
