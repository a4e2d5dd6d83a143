# SETUP AFTER HOLD
# The flow repairs setup on the global routes first and hold second, and legalising the hold
# cells moves their neighbours without a look at setup. On run rel4's top the port buffer of
# luma_tdata[123] moved 21 um, and the path read -46.8 ps where the setup round had left it
# above its margin. Setup is repaired once more on the final routes, with the delay cells still
# barred, and the nets of the cells that moved are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_round.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
