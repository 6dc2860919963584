source [file dirname [info script]]/corners.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/ssbv_flow.sdc
set_propagated_clock [all_clocks]

source [file dirname [info script]]/route_layers.tcl

# Trunk nets are held to their layers where the tool can hold a net to a range
if {[info exists ::env(TRUNK_LAYERS_TCL)] && $::env(TRUNK_LAYERS_TCL) ne ""} {
    source $::env(TRUNK_LAYERS_TCL)
}

# Global route
global_route -congestion_iterations 100 -congestion_report_file $build/6_route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes
# Slew keeps a fifth of its limit in hand for the detours of detailed routing.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas -report_file $build/6_route_antennas_global.rpt

# Fill before the detailed route; decap cells break Metal1 spacing (M1.b)
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair on extracted wires, where the tool has a step of its own for it
if {[info exists ::env(ROUTE_REPAIR_TCL)] && $::env(ROUTE_REPAIR_TCL) ne ""} {
    source $::env(ROUTE_REPAIR_TCL)
}
# Trunk mending
# The router narrows a trunk to the default width next to a pin, and where
# repair routed a trunk again it left a few longer narrow runs (58 um of
# Metal4 on one net). Now and then it also runs a trunk below Metal4 for more
# than 3 um on its way to a pin (3.36 um of Metal1 to Metal3 on one net of
# flow run F11 before mending). Every trunk with a narrow Metal4 or Metal5 run
# or a Metal1 to Metal3 run over 3 um is routed again on its own; routed
# alone, that net kept to both rules.
source [file dirname [info script]]/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set shape [odb::dbShape]
set narrow_trunks {}
foreach net [clock_nets] {
    if {[drives_clock_sink $net] || [$net getWire] eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
        if {[$layer getName] in {Metal1 Metal2 Metal3} && $length > 3 * $dbu} {
            lappend narrow_trunks $net
            break
        }
        if {[$layer getName] ni {Metal4 Metal5}} continue
        if {$width < 2 * [$layer getWidth] && $length > 3 * $dbu} {
            lappend narrow_trunks $net
            break
        }
    }
}
puts "route: [llength $narrow_trunks] trunk nets with narrow or low runs routed again"
if {[llength $narrow_trunks]} {
    global_route -start_incremental
    foreach net $narrow_trunks {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
}

check_antennas -report_file $build/6_route_antennas.rpt
detailed_route -check_only -output_drc $build/6_route_drc.rpt

write_db $build/6_route.odb
write_def $build/6_route.def

# Timing on extracted wires
extract_parasitics -for_timing
set stage 6_route
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/clock_report.tcl
