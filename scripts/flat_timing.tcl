# openroad -exit with NETLIST, LEFS, LIBS, SDC, MODE and CORNER set, and SPEF
# where parasitics exist
foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design callington_cov

# the SDC measures the port budgets from the clock arrival, so the
# parasitics are read before it
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "flat timing: parasitics from $::env(SPEF)"
} else {
    puts "flat timing: no parasitics, every net is ideal"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

puts "flat timing: mode $::env(MODE) corner $::env(CORNER)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    report_parasitic_annotation
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
