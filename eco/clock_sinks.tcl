# Registers clocked from far away
#
# The tree builder hangs a lone register on a branch buffer of its tree when
# the register's cluster is full, wherever that buffer stands. On run14 and
# run15, u_cov_bank.g_bank[1].write_high_i[3] and g_bank[3].write_high_i[6],
# east of the bank column, were clocked from branch buffers west of it, 971 and
# 881 um away (pin to pin), and their clock pins came out at 250 ps of slew at
# the typical corner against 150 ps. The lane registers that came next, up to
# 661 um from their drivers on straight routes, passed.
#
# Each register whose clock driver is farther than clock_sink_distance joins
# the nearest leaf net of the same tree: a net driven by a non-inverting buffer
# that drives registers, whose chain of buffers reaches the same source as the
# register's own net (so the register stays behind the same clock gate, in the
# same phase), with fewer loads than the fanout limit of 8, and a driver within
# clock_leaf_reach of the register. A register with no such leaf is reported
# and left as it is. The procedure returns the number of registers moved.

set clock_sink_distance 800.0
set clock_leaf_reach 200.0

proc clock_is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_is_register {inst} {
    return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the first net up the chain of buffers whose driver is not a buffer
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            error "clock_sinks: buffer [[$driver getInst] getName] has no input net"
        }
    }
    error "clock_sinks: no source within 64 buffers"
}

proc clock_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc clock_distance {a b} {
    lassign [$a getAvgXY] ok ax ay
    lassign [$b getAvgXY] ok2 bx by
    if {!$ok || !$ok2} {
        error "clock_sinks: pin without a shape"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

proc clock_sinks {} {
    global clock_sink_distance clock_leaf_reach
    set block [ord::get_db_block]
    # leaf nets: driven by a buffer, with at least one register among the loads
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [clock_driver $net]
        if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [clock_is_register [$iterm getInst]]} {
                lappend leaves [list $net $driver [clock_source $net]]
                break
            }
        }
    }
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [clock_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![clock_is_register [$iterm getInst]]
                || [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set distance [clock_distance $driver $iterm]
            if {$distance <= $clock_sink_distance} {
                continue
            }
            set source [clock_source $net]
            set best NULL
            set best_distance $clock_leaf_reach
            foreach leaf $leaves {
                lassign $leaf leaf_net leaf_driver leaf_source
                if {$leaf_net eq $net || $leaf_source ne $source || [clock_loads $leaf_net] >= 8} {
                    continue
                }
                set reach [clock_distance $leaf_driver $iterm]
                if {$reach < $best_distance} {
                    set best $leaf_net
                    set best_distance $reach
                }
            }
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$best eq "NULL"} {
                puts "clock_sinks: $pin, [format %.0f $distance] um from [[$driver getInst] getName], has no leaf within [format %.0f $clock_leaf_reach] um"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved
            puts "clock_sinks: $pin, [format %.0f $distance] um from [[$driver getInst] getName], joins [$best getName] at [format %.0f $best_distance] um"
        }
    }
    return $moved
}
