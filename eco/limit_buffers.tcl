# Buffers for pins that stay over a slew or capacitance limit
#
# The resizer judges each net that it repairs by its own estimate from the
# global route, and leaves a net alone that it estimates within the limit. On
# run15 that left u_bank3's A_DOUT[38], 337 um from its capture register,
# extracted at 96.7 fF at the slow corner against 64 fF, with no buffer through
# two design repairs. The timer's own check on the extracted parasitics names
# such pins, and each gets one buffer:
# - an output over its capacitance limit: a buffer beside the pin that takes
#   every load (for a macro, outside its edge);
# - an input over its slew limit: a buffer beside it for that pin alone;
# - an output within 2 fF of its capacitance limit (see below): as above.
# Each buffer's name starts with eco_limit (insert_buffer appends a number),
# and the procedure returns the number of buffers.

proc limit_violations {} {
    tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
    set found {}
    set kind ""
    foreach line [split $report \n] {
        if {[regexp {^max slew} $line]} {
            set kind slew
        } elseif {[regexp {^max capacitance} $line]} {
            set kind capacitance
        } elseif {[regexp {^max fanout} $line]} {
            set kind fanout
        } elseif {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line all pin]} {
            if {$kind eq ""} {
                error "limit_buffers: violation before a section in: $line"
            }
            lappend found [list $kind $pin]
        } elseif {[string match *VIOLATED* $line]} {
            error "limit_buffers: unread line: $line"
        }
    }
    return $found
}

# the pin with the least capacitance slack, as pin and slack in pF
# report_check_types -violators leaves out a pin over its limit by less than
# about 1 fF: u_bank3's A_DOUT[47] at 64.33 fF against 64 fF in run17's first
# repair round, which sign-off reports, was in no round's list. The verbose
# report names the worst pin with its slack whatever its size.
proc worst_capacitance_check {} {
    tee -variable report -quiet {report_check_types -max_capacitance -verbose -digits 5}
    set pin ""
    set slack ""
    foreach line [split $report \n] {
        if {[regexp {^Pin (\S+) } $line all name]} {
            set pin $name
        } elseif {[regexp {^Slack\s+(-?[0-9.]+)} $line all value]} {
            set slack $value
        }
    }
    if {$pin eq "" || $slack eq ""} {
        error "limit_buffers: no pin and slack in the capacitance report:\n$report"
    }
    return [list $pin $slack]
}

proc limit_iterm {block pin} {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set term [string range $pin [expr {$cut + 1}] end]
    foreach name [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm $term]
            if {$iterm ne "NULL"} {
                return $iterm
            }
        }
    }
    error "limit_buffers: pin $pin not found"
}

proc limit_sta_net {net} {
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
        error "limit_buffers: net [$net getName] not found by the timer"
    }
    return $found
}

proc limit_sta_pin {iterm} {
    set inst [[$iterm getInst] getName]
    set term [[$iterm getMTerm] getName]
    foreach name [list $inst/$term $inst/[string map {[ \\[ ] \\]} $term]] {
        set found [get_pins -quiet $name]
        if {[llength $found] == 1} {
            return $found
        }
    }
    error "limit_buffers: pin $inst/$term not found by the timer"
}

# a point beside the pin, outside the macro when the pin is a macro's
proc limit_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        error "limit_buffers: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set step [expr {3 * $dbu}]
        if {abs($y - [$box yMin]) <= abs([$box yMax] - $y)} {
            set y [expr {[$box yMin] - $step}]
        } else {
            set y [expr {[$box yMax] + $step}]
        }
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc limit_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set added {}
    set done [dict create]
    foreach violation [limit_violations] {
        lassign $violation kind pin
        if {[dict exists $done $pin]} {
            continue
        }
        dict set done $pin 1
        set iterm [limit_iterm $block $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "limit_buffers: $pin has no net"
        }
        set name eco_limit_[llength $added]_
        if {$kind eq "capacitance" && [$iterm isOutputSignal]} {
            insert_buffer -buffer_cell $buffer_cell -net [limit_sta_net $net] \
                -location [limit_location $iterm] -buffer_name $name
        } elseif {$kind eq "slew" && [$iterm isInputSignal]} {
            insert_buffer -buffer_cell $buffer_cell -load_pins [list [limit_sta_pin $iterm]] \
                -location [limit_location $iterm] -buffer_name $name
        } else {
            puts "limit_buffers: $kind at $pin left to the resizer"
            continue
        }
        puts "limit_buffers: $name for $kind at $pin"
        lappend added $name
    }
    # outputs within 2 fF of their capacitance limit, the worst first
    for {set count 0} {$count < 50} {incr count} {
        lassign [worst_capacitance_check] pin slack
        if {$slack >= 0.002} {
            break
        }
        if {[dict exists $done $pin]} {
            error "limit_buffers: $pin within 2 fF of its capacitance limit after its buffer"
        }
        dict set done $pin 1
        set iterm [limit_iterm $block $pin]
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            puts "limit_buffers: capacitance at $pin left to the resizer"
            break
        }
        set name eco_limit_[llength $added]_
        insert_buffer -buffer_cell $buffer_cell -net [limit_sta_net [$iterm getNet]] \
            -location [limit_location $iterm] -buffer_name $name
        puts "limit_buffers: $name for capacitance within 2 fF of the limit at $pin (slack $slack pF)"
        lappend added $name
    }
    return [llength $added]
}
