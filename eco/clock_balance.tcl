# The tree is balanced on placement estimates, but extraction moves whole
# branches apart: on the release 1.1 base before repair, the projection
# datapath and engine gates arrived 0.2 to 0.26 ns before the median at the
# slow corner and the ungated tree 0.28 ns after it. Early branches are
# therefore delayed here, on the round's own extraction, and buffers that
# extraction found too small for their net are sized up on the latest paths.

set clock_balance_window 0.60
set clock_balance_step 0.13
set clock_balance_limit 6
set clock_balance_late 0.25
set clock_balance_slew 0.12
set clock_balance_trunk_keep 5

# latest rising arrival at a pin at the slow corner, as rise_arrival in
# flow/scripts/clock_arrival.tcl, but without bringing the timing up to date
# on every call: in a repair round after the design repair, each such update
# rescanned the timer's endpoints, and a round's 9,109 register pins then took
# many minutes where one update and 9,109 reads take seconds. balance_update
# brings the timing up to date once, after the last change, before a batch of
# reads.
proc balance_update {} {
    sta::worst_slack_cmd max
}

proc balance_arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow } [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    if {$latest eq ""} {
        error "clock_balance: no slow-corner arrival at [get_full_name $pin]"
    }
    return $latest
}

# register clock pins of core_clk below a net, through buffers, with their arrivals
proc balance_registers {net arrivals} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
                continue
            }
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $key]} {
                lappend found [dict get $arrivals $key]
            }
        }
    }
    return $found
}

proc balance_insert {net count buffer_cell name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
        error "clock_balance: the driver of [$net getName] has no shape"
    }
    for {set index 0} {$index < $count} {incr index} {
        set found [get_nets -quiet [$net getName]]
        if {[llength $found] != 1} {
            error "clock_balance: net [$net getName] not found by the timer"
        }
        insert_buffer -buffer_cell $buffer_cell -net $found \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name
    }
}

# The tree builder delays the whole ungated register tree (its root buffer
# clkbuf_regs_0_core_clk) behind a series of single-load buffers, to match the
# gated branches as it saw them. On run20's base before repair, that series
# held six buffers (0.80 ns at the slow corner), the ungated registers arrived
# at a mean of 3.110 ns and the three backend gates' 3,386 registers at 2.47
# to 2.53 ns; the balancing below then delayed those gates by up to five
# buffers, and the repaired base's mean insertion delay came to 3.075 ns
# against a limit of 3.0. One buffer of the series is taken out here while it
# holds more than clock_balance_trunk_keep, so the ungated tree arrives about
# 0.13 ns earlier and the gated branches are delayed less. A later round finds
# the series at clock_balance_trunk_keep and leaves it. Returns the number of
# buffers removed.
proc trunk_shorten {} {
    global clock_balance_trunk_keep
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_core_clk]
    if {$root eq "NULL"} {
        error "clock_balance: the register tree's root clkbuf_regs_0_core_clk is missing"
    }
    # the series, from the root upward: each buffer drives one load only
    set series {}
    set input [$root findITerm A]
    while {1} {
        set net [$input getNet]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1} {
            break
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        lappend series $inst
        set input [$inst findITerm A]
    }
    puts "clock_balance: [llength $series] single-load buffers in series ahead of the register tree"
    if {[llength $series] <= $clock_balance_trunk_keep} {
        return 0
    }
    # the last buffer of the series, next to the root, is taken out: the root
    # then hangs on the net that fed it
    set inst [lindex $series 0]
    set name [$inst getName]
    set feed [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set root_input [$root findITerm A]
    $root_input disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    $root_input connect $feed
    puts "clock_balance: $name taken out of the series ahead of the register tree"
    return 1
}

# buffers whose registers are all late
# A buffer on the clock path of a late register, all of whose registers below
# it are late too, is sized up to the largest buffer whatever its slew: on
# run20's repaired base, the 23 latest registers (3.45 to 3.59 ns, against a
# median of 3.06) hung on the SRAM channel leaves of clkbuf_leaf_1, _48 and
# _49_core_clk_regs, whose wires run around an SRAM, and no buffer on their
# paths was over clock_balance_slew. A buffer that also drives registers that
# are not late is left as it is, so that they do not come earlier still.
proc late_subtrees {arrivals late_from} {
    set block [ord::get_db_block]
    set sized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] || $master eq "sg13g2_buf_16"} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set times [balance_registers [$output getNet] $arrivals]
        if {[llength $times] == 0 || [tcl::mathfunc::min {*}$times] < $late_from} {
            continue
        }
        replace_cell [get_cells [$inst getName]] sg13g2_buf_16
        incr sized
        puts [format "clock_balance: %s sized up, %d late registers from %.3f to %.3f ns" [$inst getName] \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $sized
}

proc clock_balance {buffer_cell} {
    global clock_balance_window clock_balance_step clock_balance_limit clock_balance_late clock_balance_slew
    set block [ord::get_db_block]

    set removed [trunk_shorten]

    set arrivals [dict create]
    set latest 0.0
    balance_update
    foreach pin [all_registers -clock_pins -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [balance_arrival $pin]
        dict set arrivals "[$inst getName]/[get_property $pin lib_pin_name]" $arrival
        set latest [expr {max($latest, $arrival)}]
    }

    # late registers: every smaller buffer on their clock path whose output
    # slew is over clock_balance_slew is sized up, and the arrivals read again
    set resized 0
    set seen [dict create]
    dict for {key arrival} $arrivals {
        if {$arrival < $latest - $clock_balance_late} {
            continue
        }
        set pin [get_pins $key]
        set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        while {1} {
            set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {![string match sg13g2_buf_* $master]} {
                break
            }
            set name [get_full_name $cell]
            if {![dict exists $seen $name]} {
                dict set seen $name 1
                if {$master ne "sg13g2_buf_16" && [get_property $driver slew_max_rise] > $clock_balance_slew} {
                    replace_cell $cell sg13g2_buf_16
                    incr resized
                }
            }
            set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]] getName]
        }
    }
    incr resized [late_subtrees $arrivals [expr {$latest - $clock_balance_late}]]
    if {$resized > 0} {
        balance_update
        set latest 0.0
        foreach key [dict keys $arrivals] {
            set arrival [balance_arrival [get_pins $key]]
            dict set arrivals $key $arrival
            set latest [expr {max($latest, $arrival)}]
        }
    }
    set floor [expr {$latest - $clock_balance_window}]

    # branches: every core_clk gate, and every ungated leaf
    set branches {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm GCLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm X] getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
                continue
            }
            set gated 0
            set leaf 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    set leaf 0
                }
            }
            if {!$leaf} {
                continue
            }
            set upstream [[$inst findITerm A] getNet]
            while {$upstream ne "NULL"} {
                set source ""
                foreach iterm [$upstream getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set source [$iterm getInst]
                    }
                }
                if {$source eq "" || ![string match sg13g2_buf_* [[$source getMaster] getName]]} {
                    set gated [expr {$source ne "" && [string match sg13g2_*lgcp_* [[$source getMaster] getName]]}]
                    break
                }
                set upstream [[$source findITerm A] getNet]
            }
            if {$gated} {
                continue
            }
        } else {
            continue
        }
        if {$net ne "NULL"} {
            lappend branches [list $inst $net]
        }
    }

    set added 0
    foreach branch $branches {
        lassign $branch inst net
        set times [balance_registers $net $arrivals]
        if {[llength $times] == 0} {
            continue
        }
        set earliest [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set delay [expr {min($floor - $earliest, $latest - $last)}]
        set count [expr {min($clock_balance_limit, int($delay / $clock_balance_step))}]
        if {$count >= 1} {
            balance_insert $net $count $buffer_cell clock_balance_
            incr added $count
            puts [format "clock_balance: %s, %d registers from %.3f to %.3f ns, %d buffers" \
                [$inst getName] [llength $times] $earliest $last $count]
        }
    }
    puts [format "clock_balance: latest register at %.3f ns, %d buffers added, %d buffers on late clock paths sized up, %d taken out of the trunk" $latest $added $resized $removed]
    incr added [balance_srams $buffer_cell]
    return $added
}

# SRAM clock pins against their own capture registers
# Each SRAM clock pin is driven by a tap buffer of its own on a net of its own
# (flow/scripts/sram_clock.tcl), aimed 0.75 ns before the mean arrival at the
# SRAM's own capture registers; the plan allows 0.5 to 1.0 ns. Extraction
# moves the tap and the registers apart: after the first release run's repair
# of release 1.1, u_proj's pin stood 1.081 ns before its capture registers. A
# pin more than clock_balance_sram_high before them gets buffers in series on
# its own net, toward clock_balance_sram_offset. The capture registers are read
# after the branches above have been delayed. A pin less than 0.5 ns before
# them is reported only: a tap is never moved up the tree here.
set clock_balance_sram_offset 0.75
set clock_balance_sram_high 0.95
set clock_balance_sram_low 0.55

# An SRAM pin less than clock_balance_sram_low before its capture registers
# comes earlier, a step at a time, up to three steps: a buffer in series on
# its own net (a delay buffer of the flow or of an earlier round) is taken
# out, and where none is left, the tap buffer that drives its net moves up to
# the net that feeds the tap's own driver, if that driver is a buffer (a pin
# never leaves the clock gate that drove it) and the net has room within the
# fanout limit. Taking a buffer out of the register tree's trunk
# (trunk_shorten) brings the capture registers about 0.13 ns earlier, which
# on run20's repaired base would leave u_bank0's pin 0.39 ns before them.
proc sram_earlier {inst} {
    set block [ord::get_db_block]
    set clock_iterm [$inst findITerm A_CLK]
    set net [$clock_iterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        return ""
    }
    set feed [[$buffer findITerm A] getNet]
    set feed_loads 0
    set feed_driver ""
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed_driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr feed_loads
        }
    }
    # a series buffer: the net that feeds it has only it as a load, and its
    # driver is itself a buffer of this pin
    if {$feed_loads == 1 && $feed_driver ne "" &&
        ([string match sram_clock_delay_* [$buffer getName]] || [string match clock_balance_sram_* [$buffer getName]])} {
        set name [$buffer getName]
        $clock_iterm disconnect
        [$buffer findITerm A] disconnect
        [$buffer findITerm X] disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        $clock_iterm connect $feed
        return "$name taken out"
    }
    # the tap moves up a level
    if {$feed_driver eq ""} {
        return ""
    }
    set parent_buffer [$feed_driver getInst]
    if {![string match sg13g2_buf_* [[$parent_buffer getMaster] getName]]} {
        return ""
    }
    set parent [[$parent_buffer findITerm A] getNet]
    if {$parent eq "NULL"} {
        return ""
    }
    set parent_loads 0
    foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
            incr parent_loads
        }
    }
    if {$parent_loads >= 8} {
        return ""
    }
    set tap_input [$buffer findITerm A]
    $tap_input disconnect
    $tap_input connect $parent
    return "[$buffer getName] moved from [$feed getName] to [$parent getName]"
}

proc balance_srams {buffer_cell} {
    global clock_balance_step clock_balance_limit clock_balance_sram_offset clock_balance_sram_high clock_balance_sram_low
    set block [ord::get_db_block]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set clock_iterm [$inst findITerm A_CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            error "clock_balance: $name has no clock net"
        }
        set net [$clock_iterm getNet]
        if {[llength [$net getITerms]] != 2} {
            puts "clock_balance: $name shares its clock net with [expr {[llength [$net getITerms]] - 2}] other pins, left as it is"
            continue
        }
        set wrapper [regsub {\.u_macro$} $name {}]
        set times {}
        balance_update
        foreach flop [get_cells -quiet "${wrapper}.rdata*"] {
            set pin [get_pins -quiet "[get_full_name $flop]/CLK"]
            if {$pin ne ""} {
                lappend times [balance_arrival $pin]
            }
        }
        if {[llength $times] == 0} {
            error "clock_balance: no capture registers found beside $name"
        }
        set capture [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set early [expr {$capture - [balance_arrival [get_pins $name/A_CLK]]}]
        for {set step 0} {$step < 3 && $early < $clock_balance_sram_low} {incr step} {
            set done [sram_earlier $inst]
            if {$done eq ""} {
                break
            }
            balance_update
            set before $early
            set early [expr {$capture - [balance_arrival [get_pins $name/A_CLK]]}]
            puts [format "clock_balance: %s %.3f ns before its capture registers, %s, now %.3f ns" $name $before $done $early]
        }
        if {$early <= $clock_balance_sram_high} {
            if {$early < 0.5} {
                puts [format "clock_balance: %s only %.3f ns before its capture registers" $name $early]
            }
            continue
        }
        set count [expr {min($clock_balance_limit, int(($early - $clock_balance_sram_offset) / $clock_balance_step + 0.5))}]
        if {$count >= 1} {
            balance_insert $net $count $buffer_cell clock_balance_sram_
            incr added $count
            puts [format "clock_balance: %s %.3f ns before its %d capture registers, %d buffers" $name $early [llength $times] $count]
        }
    }
    return $added
}
