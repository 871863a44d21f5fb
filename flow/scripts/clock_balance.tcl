# gated branches brought to the block's median arrival
# The tree builder balances each gate's tree on its own, so the branches
# behind the 49 clock gates reach their registers up to 0.9 ns apart. A gate
# whose registers arrive more than 0.25 ns before the median of all core_clk
# registers gets buffers in series after it, one at a time, until its mean
# arrival is within 0.1 ns of the median.
set balance_early 0.25
set balance_close 0.10
set balance_limit 4
set balance_delay 0.12
set balance_master [[ord::get_db] findMaster sg13g2_buf_4]
source $::env(FLOW_DIR)/scripts/clock_arrival.tcl
estimate_parasitics -placement

# register clock pins behind a net, through clock buffers
proc gate_registers {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[$master isSequential] && ![$master isBlock]} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc gate_mean {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [rise_arrival [get_pins $name]]}]
    }
    return [expr {$total / [llength $names]}]
}

set arrivals {}
set core_registers [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk]] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$register getMaster] isBlock]} {
        lappend arrivals [rise_arrival $pin]
        dict set core_registers "[$register getName]/[get_property $pin lib_pin_name]" 1
    }
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

set block [ord::get_db_block]
set balance_count 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set names [gate_registers $gated]
    if {[llength $names] == 0 || ![dict exists $core_registers [lindex $names 0]]} {
        continue
    }
    set mean [gate_mean $names]
    set start $mean
    set added 0
    if {$mean >= $median - $balance_early} {
        continue
    }
    while {$mean < $median - $balance_close && $added < $balance_limit} {
        # about 0.12 ns a buffer, so the shortfall is bridged in one step
        set step [expr {max(1, min($balance_limit - $added, int(($median - $balance_close - $mean) / $balance_delay)))}]
        for {set index 0} {$index < $step} {incr index} {
            set name "clkbuf_balance_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$added"
            set buffer [odb::dbInst_create $block $balance_master $name]
            lassign [$inst getLocation] x y
            $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block "clknet_balance_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]_$added"]
            $output setSigType CLOCK
            foreach iterm [$gated getITerms] {
                if {![$iterm isOutputSignal]} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            [$buffer findITerm A] connect $gated
            [$buffer findITerm X] connect $output
            set gated $output
            incr added
            incr balance_count
        }
        estimate_parasitics -placement
        set mean [gate_mean $names]
    }
    if {$added > 0} {
        puts [format "clock balance: %s %d registers from %.3f to %.3f ns with %d buffers (median %.3f)" \
            [$inst getName] [llength $names] $start $mean $added $median]
    }
}
if {$balance_count > 0} {
    global_connect
}
puts "clock balance: $balance_count buffers after clock gates"
