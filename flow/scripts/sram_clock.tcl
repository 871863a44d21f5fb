# SRAM clock pins early
# Clock-to-output at the slow corner takes most of the period and A_DIN needs
# about 1 ns of hold, so every SRAM clock pin is driven by a buffer of its own
# from a net of its original branch that arrives about 0.75 ns before the mean
# arrival at the SRAM's own capture registers. Aimed at the block's mean
# instead, two bank SRAMs came out 1.155 and 1.047 ns before their capture
# registers in run14, where the plan allows 1.0. Only buffers are followed
# down the branch, so a pin never leaves the clock gate that drove it.
set sram_offset 0.75
set tap_buffer_delay 0.2
source $::env(FLOW_DIR)/scripts/clock_arrival.tcl

# buffered nets below a clock net, with the output pin that drives each
proc branch_nets {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm X]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            lappend found [list [$output getNet] $output]
            lappend pending [$output getNet]
        }
    }
    return $found
}

# mean arrival at the capture registers beside an SRAM, in its wrapper
proc capture_arrival {inst_name} {
    set wrapper [regsub {\.u_macro$} $inst_name {}]
    set total 0.0
    set count 0
    foreach flop [get_cells -quiet "${wrapper}.rdata*"] {
        set pin [get_pins -quiet "[get_full_name $flop]/CLK"]
        if {$pin eq ""} {
            continue
        }
        set total [expr {$total + [rise_arrival $pin]}]
        incr count
    }
    if {$count == 0} {
        utl::error FLW 942 "no capture registers found beside $inst_name"
    }
    return [expr {$total / $count}]
}

estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set targets [dict create]
foreach entry $::sram_clock_nets {
    set inst_name [lindex $entry 0]
    set capture [capture_arrival $inst_name]
    dict set targets $inst_name [expr {$capture - $sram_offset}]
    puts [format "sram clock: %s capture registers at %.3f ns, target %.3f ns" $inst_name $capture \
        [dict get $targets $inst_name]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
foreach entry $::sram_clock_nets {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set clock_iterm [$inst findITerm A_CLK]
    set pin_box [$clock_iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # the nearest tap whose arrival, with the new buffer, meets the target
    set best ""
    set best_cost ""
    set branch_root [$block findNet $net_name]
    if {$branch_root eq "NULL"} {
        utl::error FLW 941 "clock net $net_name of $inst_name is gone after the tree was built"
    }
    foreach candidate [branch_nets $branch_root] {
        lassign $candidate net output
        lassign [[$output getInst] getLocation] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set arrival [rise_arrival [get_pins [[$output getInst] getName]/X]]
        set cost [expr {abs($arrival + $tap_buffer_delay - [dict get $targets $inst_name]) + $distance / 1000.0}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        utl::error FLW 940 "no buffered clock net below $net_name for $inst_name"
    }

    # own buffer beside the pin
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_[regsub -all {[^A-Za-z0-9]} $inst_name _]"]
    $buffer setLocation $pin_x [expr {$pin_y < ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 ? $pin_y - 4 * $dbu : $pin_y + $dbu}]
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block "sram_clock_[regsub -all {[^A-Za-z0-9]} $inst_name _]"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $clock_net
    $clock_iterm connect $clock_net
}
global_connect
detailed_placement
estimate_parasitics -placement

# a tap that ends up late, with its wire, moves up its branch a level at a time
foreach entry $::sram_clock_nets {
    lassign $entry inst_name net_name
    set pin [get_pins $inst_name/A_CLK]
    set buffer_input [[[[$block findInst $inst_name] findITerm A_CLK] getNet] getITerms]
    foreach iterm $buffer_input {
        if {[$iterm isOutputSignal]} {
            set tap_input [[$iterm getInst] findITerm A]
        }
    }
    set target [dict get $targets $inst_name]
    for {set step 0} {$step < 8 && [rise_arrival $pin] > $target + 0.1} {incr step} {
        set tap [$tap_input getNet]
        if {[$tap getName] eq $net_name} {
            break
        }
        set parent ""
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$parent eq ""} {
            break
        }
        $tap_input disconnect
        $tap_input connect $parent
        estimate_parasitics -placement
    }
}

# a tap that stays early gets up to three more buffers in series beside the pin
foreach entry $::sram_clock_nets {
    lassign $entry inst_name net_name
    set pin [get_pins $inst_name/A_CLK]
    set target [dict get $targets $inst_name]
    set clock_iterm [[$block findInst $inst_name] findITerm A_CLK]
    for {set step 0} {$step < 3 && [rise_arrival $pin] < $target - 0.1} {incr step} {
        set feed [$clock_iterm getNet]
        set suffix "[regsub -all {[^A-Za-z0-9]} $inst_name _]_$step"
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_delay_$suffix"]
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
            }
        }
        $buffer setLocation $x [expr {$y + [$buffer_master getHeight]}]
        $buffer setPlacementStatus PLACED
        # the net's name differs from the buffer's: the netlist writer puts both
        # into one Verilog scope, and with equal names run16's sign-off found
        # the net into u_bank2's A_CLK without parasitics
        set delayed [odb::dbNet_create $block "sram_clock_delayed_$suffix"]
        $delayed setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $delayed
        $clock_iterm disconnect
        $clock_iterm connect $delayed
        detailed_placement
        estimate_parasitics -placement
    }
}

foreach entry $::sram_clock_nets {
    set pin [get_pins [lindex $entry 0]/A_CLK]
    puts [format "sram clock: %s at %.3f ns, %.3f ns before its capture registers" [lindex $entry 0] \
        [rise_arrival $pin] [expr {[capture_arrival [lindex $entry 0]] - [rise_arrival $pin]}]]
}
