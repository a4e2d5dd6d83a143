source $::env(IMS_FLOW_DIR)/common/pre_global_route.tcl

# SPINE CAPACITY
# Every partition's pins and the top's distribution logic meet at the spine's west end. With
# the platform's adjustment of 0.25 the first top overflowed there (6,994, run r09). With M6
# open above the partitions, the top after its tree still overflowed by 1,826 at 0.10, and by
# none at 0 in a scratch global route of the same database (run r11). The router gets the
# layers' whole capacity, and the detailed router's violation count shows what that cost.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0

source $::env(IMS_FLOW_DIR)/common/macro_edges.tcl
