# slew and capacitance repair on the routed parasitics, and the rebuffer
# chains of any repair, within one incremental route
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
