# Routing layers and global-route capacity
# Signals stay on Metal2 to Metal5 and trunks on Metal4 and Metal5.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Every north-south net crosses the bank rows in the gaps between banks, where
# the gcells at the macro edges overflowed by one track with a tenth of Metal2
# held back (flow run 4), so Metal2 keeps its whole capacity. A tenth of
# Metal3 is held back, since 0.15 left one gcell over in the north-west (flow
# run 5).
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.0
