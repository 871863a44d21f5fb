# The tree is balanced on placement estimates, but extraction moves whole
# branches apart: on the release 1.1 base before repair, the projection
# datapath and engine gates arrived 0.2 to 0.26 ns before the median at the
# slow corner and the ungated tree 0.28 ns after it. Early branches are
# therefore delayed here, on the round's own extraction, and buffers that
# extraction found too small for their net are sized up on the latest paths.

set clock_balance_window 0.65
set clock_balance_step 0.13
set clock_balance_limit 6
set clock_balance_late 0.25
set clock_balance_slew 0.12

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

proc clock_balance {buffer_cell} {
    global clock_balance_window clock_balance_step clock_balance_limit clock_balance_late clock_balance_slew
    set block [ord::get_db_block]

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
    puts [format "clock_balance: latest register at %.3f ns, %d buffers added, %d buffers on late clock paths sized up" $latest $added $resized]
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

proc balance_srams {buffer_cell} {
    global clock_balance_step clock_balance_limit clock_balance_sram_offset clock_balance_sram_high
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
