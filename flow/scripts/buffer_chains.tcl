# rebuffer chains
# Setup repair can string dozens of single-load rebuffer cells in a row on a
# path that it then fails to close. Chains of three or more are taken out
# again, named one by one, because remove_buffers with an empty or unmatched
# list strips every buffer in the design, the clock tree included.
proc rebuffer_chain_cells {} {
    set block [ord::get_db_block]
    set linked [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
            dict set linked [$inst getName] [[lindex $loads 0] getName]
        }
    }

    # walk each chain from its head
    set heads [dict keys $linked]
    foreach tail [dict values $linked] {
        set heads [lsearch -all -inline -exact -not $heads $tail]
    }
    set cells {}
    foreach head $heads {
        set chain [list $head]
        set name $head
        while {[dict exists $linked $name]} {
            set name [dict get $linked $name]
            lappend chain $name
        }
        if {[llength $chain] >= 3} {
            lappend cells {*}$chain
        }
    }
    return $cells
}

set chain_cells [rebuffer_chain_cells]
puts "rebuffer chains: [llength $chain_cells] cells in chains of three or more"
if {[llength $chain_cells] > 0} {
    set chain_insts {}
    foreach name $chain_cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 940 "rebuffer cell $name vanished before removal"
        }
        lappend chain_insts $name
    }
    remove_buffers {*}$chain_insts
}
