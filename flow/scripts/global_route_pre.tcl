# spare tracks kept back from global routing, most on Metal2, whose crowding
# slows detailed routing, and least on the upper layers that carry the trunks
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source $::env(FLOW_DIR)/scripts/mouth_buffers.tcl
detailed_placement
global_connect
