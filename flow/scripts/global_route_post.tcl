# rebuffer chains from the repair at global route
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
