# Repair on extracted wires after the detailed route: laypnr's
# repair_routed_timing sizes and buffers, routes the changes again and
# extracts, and takes back a round that loses.
# A level may ask for more setup margin where sign-off's extraction reads its
# paths slower than the flow's (ROUTE_SETUP_MARGIN)
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0.02}]
repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin 0.1 \
    -design_args [list -slew_margin 20 -cap_margin 10] \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -route_args [list -bottom_routing_layer Metal1 -top_routing_layer Metal5]
