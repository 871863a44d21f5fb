# power by group on placement parasitics at the typical corner, with every
# input toggling at 0.1 a cycle, and the count of clock-tree and tie cells
# usage: ODB=path openroad -no_splash -exit scripts/clock_power.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $root/build/flow/objects/sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
set ::clock_tree_built 1
set ::env(CORE_PERIOD) 7.23379
read_sdc $root/flow/sdc/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.1
report_power

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd3_1 sg13g2_tiehi sg13g2_tielo} {
    puts "cells $master [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]"
}
