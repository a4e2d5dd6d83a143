# MACRO CLOCKS
source $::env(IMS_FLOW_DIR)/common/macro_clocks.tcl

# CLOCK LEAVES
if {[info exists ::env(IMS_CLOCK_LEAF_SPAN)]} {
  source $::env(IMS_FLOW_DIR)/common/clock_leaves.tcl
}

# PORT BUDGETS AFTER THE TREE
# ORFS has dropped SDC_FILE by now. With the tree built, the SDC's at_mean_arrival adds
# the reference pins that the port budgets count from.
set ::clock_tree_built 1
read_sdc $::env(IMS_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SETUP, THEN HOLD
# The delay cells are freed for hold repair alone, so that setup repair never buffers with them.
repair_timing_helper -setup
source $::env(IMS_CELLS_TCL)
unset_dont_use $::ims_hold_cells
repair_timing_helper -hold
set_dont_use $::ims_hold_cells

detailed_placement
check_placement -verbose
global_connect
