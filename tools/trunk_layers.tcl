# Clock trunks on Metal4 and Metal5: laypnr keeps a net to its own layer
# range with set_net_routing, which set_routing_layers -clock alone does not
# hold in the detailed route. Ways into pins may leave the range.
set trunk_names {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_names [$net getName]
    }
}
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_names]
puts "clock: [llength $trunk_names] trunk nets held to Metal4 and Metal5"
