foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# the clock is propagated through the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name callington_cov_$::env(HANDOFF_CORNER) -cell_name callington_cov $::env(HANDOFF_OUTPUT)
