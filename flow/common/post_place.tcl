# SETUP REPAIR AT PLACEMENT
# The stock flow repairs no setup before the tree. The detailed placer has just estimated wires
# with the platform's RC, so ours is read again, and the dont-use list, which lives only in a
# session, is set again. Hold waits for the tree.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(IMS_SETUP_MARGIN) -repair_tns 100 -verbose
detailed_placement
estimate_parasitics -placement
global_connect
