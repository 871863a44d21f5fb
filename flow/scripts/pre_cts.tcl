source $::env(FLOW_DIR)/scripts/clock_channels.tcl

# SRAM clock pins off the tree
# The tree builder balances the SRAMs on a macro tree of their own and then
# delays every register to match it. The clock pins are taken off their nets
# here and hung back on their own branch after the tree is built, early by a
# planned offset.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        continue
    }
    set iterm [$inst findITerm A_CLK]
    lappend ::sram_clock_nets [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}

source $::env(FLOW_DIR)/scripts/clock_gates.tcl
