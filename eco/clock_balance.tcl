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
set clock_balance_trunk_keep 4
set clock_balance_mean 2.9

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

proc balance_arrival {pin {min_max max}} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow } [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || ($min_max eq "max" && $time > $latest) || ($min_max eq "min" && $time < $latest)} {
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
# against a limit of 3.0. The buffers of the series next to the root are
# taken out here until it holds clock_balance_trunk_keep, so the ungated tree
# arrives about 0.13 ns earlier for each, and the gated branches are delayed
# less. A later round finds the series at clock_balance_trunk_keep and leaves
# it. Returns the number of buffers removed.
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
    # the buffers of the series next to the root are taken out, one at a
    # time: the root then hangs on the net that fed the last one taken out
    set removed 0
    while {[llength $series] > $clock_balance_trunk_keep} {
        set series [lassign $series inst]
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
        incr removed
        puts "clock_balance: $name taken out of the series ahead of the register tree"
    }
    return $removed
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
    global clock_balance_mean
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

    # registers on a net that also drives clock buffers belong to no branch
    # below, so nothing could delay them: on run21's first repair round, 12
    # registers on level-7 nets of the ungated tree (clkbuf_7_*__f_core_clk_regs)
    # stood 0.25 ns before the padded branches and set the spread. Where the
    # earliest of them comes more than half a step before the floor, they
    # get a buffer of their own, whose net is then a leaf like any other.
    set isolated 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver ""
        set has_buffer 0
        set pins {}
        set times {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set has_buffer 1
                continue
            }
            set key "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $key]} {
                lappend pins [get_pins $key]
                lappend times [dict get $arrivals $key]
            }
        }
        if {$driver eq "" || !$has_buffer || [llength $pins] == 0 ||
            ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        if {[tcl::mathfunc::min {*}$times] >= $floor - $clock_balance_step / 2} {
            continue
        }
        set dbu [$block getDbUnitsPerMicron]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]] getLocation] x y
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -quiet [$net getName]] -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clock_balance_leaf_ -net_name clock_balance_leaf_net_
        incr isolated
        puts [format "clock_balance: %d registers on %s from %.3f ns behind a buffer of their own" \
            [llength $pins] [$net getName] [tcl::mathfunc::min {*}$times]]
    }
    if {$isolated > 0} {
        balance_update
        foreach key [dict keys $arrivals] {
            dict set arrivals $key [balance_arrival [get_pins $key]]
        }
    }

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

    # Each branch gets the whole number of steps nearest to its distance
    # from the floor, as long as its latest register stays at or before the
    # latest arrival, earliest branches first. Padding stops where the mean
    # insertion delay would pass clock_balance_mean, since it is held to
    # 3.0 ns at the slow corner. The mean is taken as the target check takes
    # it, midway between each pin's early and late arrival at the slow
    # corner, and each buffer is counted at its full step.
    set total 0.0
    dict for {key arrival} $arrivals {
        set total [expr {$total + ($arrival + [balance_arrival [get_pins $key] min]) / 2.0}]
    }
    set registers [dict size $arrivals]
    puts [format "clock_balance: mean insertion delay before padding %.3f ns" [expr {$total / $registers}]]
    set order {}
    foreach branch $branches {
        lassign $branch inst net
        set times [balance_registers $net $arrivals]
        if {[llength $times] > 0} {
            lappend order [list [tcl::mathfunc::min {*}$times] $inst $net $times]
        }
    }
    set added 0
    set padded {}
    foreach item [lsort -real -index 0 $order] {
        lassign $item earliest inst net times
        set last [tcl::mathfunc::max {*}$times]
        set count [expr {min($clock_balance_limit, int(($floor - $earliest) / $clock_balance_step + 0.5),
                             int(($latest - $last) / $clock_balance_step))}]
        set rise [expr {$count * $clock_balance_step * [llength $times] / $registers}]
        if {$count >= 1 && ($total / $registers) + $rise > $clock_balance_mean} {
            puts [format "clock_balance: %s left early, the mean insertion delay would pass %.2f ns" \
                [$inst getName] $clock_balance_mean]
            continue
        }
        if {$count >= 1} {
            balance_insert $net $count $buffer_cell clock_balance_
            incr added $count
            set total [expr {$total + $count * $clock_balance_step * [llength $times]}]
            lappend padded [list $inst $net]
            puts [format "clock_balance: %s, %d registers from %.3f to %.3f ns, %d buffers" \
                [$inst getName] [llength $times] $earliest $last $count]
        }
    }

    # the padded branches timed again, and one more step where a branch is
    # still more than half a step early and has room before the latest arrival
    if {$added > 0} {
        balance_update
        foreach key [dict keys $arrivals] {
            dict set arrivals $key [balance_arrival [get_pins $key]]
        }
        set again 0
        foreach branch $padded {
            lassign $branch inst net
            set times [balance_registers $net $arrivals]
            set earliest [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            if {$floor - $earliest > $clock_balance_step / 2 && $last + $clock_balance_step <= $latest} {
                balance_insert $net 1 $buffer_cell clock_balance_
                incr again
            }
        }
        incr added $again
        if {$again > 0} {
            balance_update
            foreach key [dict keys $arrivals] {
                dict set arrivals $key [balance_arrival [get_pins $key]]
            }
        }
        set times [dict values $arrivals]
        puts [format "clock_balance: after padding, latest arrivals %.3f to %.3f ns (spread %.3f, mean %.3f ns), %d branches given a further step" \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $again]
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
