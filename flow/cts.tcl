source [file dirname [info script]]/corners.tcl

read_db $build/4_place.odb
read_sdc $::env(SDC_DIR)/ssbv_flow.sdc
source [file dirname [info script]]/grade.tcl

# Trunks, the clock nets that reach no register or macro clock pin, keep to
# Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement

# Clock trees
# Both trees start at their north pins and are built together, so that one
# insertion delay serves both and the transfers between them. Clusters of 8
# keep the leaves within Liberty's fanout limit. The tree's own rules stay
# off, because repair after the tree stops on them (ODB-0445); the trunk rule
# is given below.
# A clock gate comes in drive 1 only, so above about 30 fF a buffer follows
# it. The tree is built to 26 fF and 0.18 ns at the registers, because
# routing added up to 3 fF and 20 ps to the placed estimates.
# A level may ask for a tree of buffers only (CTS_NO_INVERTERS). The tree
# builder may also take inverters, and did so on the block's mended RTL, but
# the ECO stage finds the nets that can take a new sink by following buffers
# from the clock pin (flow/eco.tcl).
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_max_capacitance 0.026 [get_pins -of_objects $clock_gates -filter "direction == output"]
# A level may bound the way between two cells of the tree (CTS_BUFFER_DISTANCE,
# in um), where the tree builder left a long net near the root.
set distance [expr {[info exists ::env(CTS_BUFFER_DISTANCE)] ? [list -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)] : {}}]
set inverters [expr {[info exists ::env(CTS_NO_INVERTERS)] ? {-no_inverters} : {}}]
set_cts_config -sink_clustering_size 8 -apply_ndr none
clock_tree_synthesis -sink_clustering_size 8 {*}$inverters {*}$distance \
    -max_slew 0.2 -max_sink_slew 0.18 -max_skew 0.25 -apply_ndr none
report_cts -out_file $build/5_cts_tree.rpt

# Register side delay
# The clk_cfg tree has 324 registers and is far shallower than the clk_core
# tree, and the tree builder balances the two only where hold asks for it.
# Buffers at its root bring its mean latency to the core's, so that the
# transfers between the domains see only the trees' own skew. Each buffer
# goes in next to the pin, so the first one drives the tree and is the
# strongest. The chain is legalized before each reading, since its spread
# over the rows adds wire, and it stops up to 0.1 ns short, which routing
# later added to it.
proc mean_latency {clock} {
    set values [lmap pin [all_registers -clock $clock -clock_pins] { get_property $pin arrival_max_rise }]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set cfg_box [[$block findBTerm clk_cfg] getBBox]
set dbu [$block getDbUnitsPerMicron]
set cfg_location [list [expr {[$cfg_box xCenter] / double($dbu)}] [expr {[$cfg_box yMin] / double($dbu) - 20.0}]]
for {set count 0} {$count < 32} {incr count} {
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {[mean_latency clk_core] - [mean_latency clk_cfg]}]
    if {$gap < 0.1} break
    set cell [expr {$count == 0 ? "sg13g2_buf_4" : "sg13g2_buf_1"}]
    insert_buffer -buffer_cell $cell -net clk_cfg -location $cfg_location \
        -buffer_name cfg_delay -net_name cfg_delay_net
}
set_dont_touch [get_cells cfg_delay*]
puts [format "clock: %d buffers ahead of the clk_cfg tree, %.3f ns of mean latency left between the trees" $count $gap]

# Macro clocks
# At the fast grade the bank's derated read leaves about 0.57 ns of the
# cycle, so each 256x32 bank's clock pin must see the edge no later than its
# read register does, and the macros' clock pins are taken near the
# registers' latency to keep the skew (flow/bank_clock.tcl).
if {[info exists ::env(BANK_CLOCK_LEAD)]} {
    source [file dirname [info script]]/bank_clock.tcl
}

# Trunk rule
# Every net of the clock network that drives no register or macro clock pin
# is a trunk net and gets the double-width, double-spacing rule.
source [file dirname [info script]]/clock_nets.tcl
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [clock_nets] {
    if {![drives_clock_sink $net]} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "clock: $trunks trunk nets on the trunk rule"

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/ssbv_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Hold is repaired to 0.1 ns, as the SRAMs' inputs need, because extraction
# later takes back about 30 ps of it.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set stage 5_cts
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/clock_report.tcl

write_db $build/5_cts.odb
write_def $build/5_cts.def
