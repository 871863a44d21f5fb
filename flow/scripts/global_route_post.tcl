# slew and capacitance repair on the routed parasitics, which the stage has
# just estimated (the resizer reroutes the nets that it changes), then the
# rebuffer chains of any repair and the legalization in one incremental route
repair_design_helper
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt
