source $::env(IMS_FLOW_DIR)/common/pre_global_route.tcl

# SPINE CAPACITY
# Above the partitions the top has only M7, which runs north to south, so every east-west wire
# between the partitions and the west strip goes through the 12 um spine. With the platform's
# adjustment of 0.25 the first global route overflowed by 1 to 4 tracks a cell at the spine's
# west end and detoured through the partitions (6,994 in all). The router gets 0.10 here, and the
# detailed router takes up the rest.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
