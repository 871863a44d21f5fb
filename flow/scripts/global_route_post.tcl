# slew and capacitance repair on the routed parasitics, which the stage has
# just estimated (the resizer reroutes the nets that it changes), then the
# rebuffer chains of any repair and the legalization in one incremental route
# Long nets extract at up to twice their global-route capacitance (run14: 1.55
# to 1.94 times at the 90th percentile above 400 um), and a weak gate on such
# a net stays within the library's 2.5 ns slew limit while it costs the path
# a cycle. Every net is therefore held to half its slew limit and 80% of its
# capacitance limit here.
set ::env(SLEW_MARGIN) 50
set ::env(CAP_MARGIN) 20
repair_design_helper
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_chains.rpt

# setup and hold repair on the global routes
# Placement estimates take every wire straight, but no signal crosses an SRAM
# below Metal5, and in run12 nets across the columns routed up to 2.5 times
# their estimate: setup went from +0.079 ns after the tree to -1.501 ns at
# global route and -2.101 ns at sign-off. With the floorplan free of
# overflow, timing is repaired here on the routes themselves, and the rebuffer
# chains of this repair are taken out again in the same incremental route.
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# antenna repair
# The stock stage repairs antennas before this hook, and its jumpers leave the
# parasitics in a state that stops repair_design (EST-0104, run11). The stock
# repair is skipped, and antennas are repaired here after the last change.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
