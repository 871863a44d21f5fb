source $::env(FLOW_DIR)/scripts/tie_share.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/check_place.tcl
