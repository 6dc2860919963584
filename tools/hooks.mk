# Stage hooks that hold commands of the layout tool's own
export ROUTE_REPAIR_TCL := tools/route_repair.tcl
export TRUNK_LAYERS_TCL := tools/trunk_layers.tcl
