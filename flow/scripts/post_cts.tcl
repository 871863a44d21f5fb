source $::env(FLOW_DIR)/scripts/clock_gate_roots.tcl
source $::env(FLOW_DIR)/scripts/clock_fanout.tcl
source $::env(FLOW_DIR)/scripts/clock_channel_trees.tcl
source $::env(FLOW_DIR)/scripts/clock_fanout.tcl

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the tree exists, and timing is repaired only after that.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/clock_sizes.tcl
source $::env(FLOW_DIR)/scripts/clock_balance.tcl
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
source $::env(FLOW_DIR)/scripts/scan_ports.tcl

# the SRAM taps load their branches, which are sized again
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/clock_sizes.tcl
estimate_parasitics -placement

repair_timing_helper
source $::env(FLOW_DIR)/scripts/buffer_chains.tcl

# a second pass closes what the removed chains reopened, without new chains
if {[llength $chain_cells] > 0} {
    estimate_parasitics -placement
    repair_timing_helper
    source $::env(FLOW_DIR)/scripts/buffer_chains.tcl
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
