proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# follow buffers, inverters and clock gates back to the clock port
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the net behind the input buffer that the flow put on a port
proc port_net {block name} {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# the driver of a data pin, seen through buffers
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_tie* $master]} {
            return constant
        } else {
            return $inst
        }
    }
    return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set band_height [expr {round(30.0 * $dbu)}]

# flops by clock domain
set domain_flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $root]} {
        utl::error FLW 930 "scan flop [$inst getName] is clocked from '$root', not core_clk or hclk"
    }
    dict set domain [$inst getName] $root
    dict lappend domain_flops $root $inst
}

# synchronizer first stages
# A flop fed from the other domain, from a port or from a constant, whose
# output goes only to the next flop, is a synchronizer's first stage. Its
# second stage follows it in the chain, so that no chain ends on it.
set next_stage [dict create]
foreach inst [concat [dict get $domain_flops core_clk] [dict get $domain_flops hclk]] {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
        continue
    }
    set partner [[lindex $loads 0] getInst]
    if {[$partner findITerm SCD] eq "NULL"} {
        continue
    }
    set source [data_source [[$inst findITerm D] getNet]]
    if {$source in {port constant} || ($source ne "" && [dict exists $domain [$source getName]]
            && [dict get $domain [$source getName]] ne [dict get $domain [$inst getName]])} {
        dict set next_stage [$inst getName] $partner
    }
}

# order each domain in a snake over 30 um bands
proc snake_order {flops band_height next_stage} {
    set keyed {}
    set partners [dict values $next_stage]
    foreach inst $flops {
        if {$inst in $partners} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    # lsort is stable, so the band is sorted last to become the major key
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set inst [lindex $item 2]
        lappend ordered $inst
        while {[dict exists $next_stage [$inst getName]]} {
            set inst [dict get $next_stage [$inst getName]]
            lappend ordered $inst
        }
    }
    return $ordered
}

set core_order [snake_order [dict get $domain_flops core_clk] $band_height $next_stage]
set chains {}
set chain_length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {min($start + $chain_length, [llength $core_order]) - 1}]
    while {$end < [llength $core_order] - 1 && [dict exists $next_stage [[lindex $core_order $end] getName]]} {
        incr end
    }
    lappend chains [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}
lappend chains [snake_order [dict get $domain_flops hclk] $band_height $next_stage]

# stitch
set enable_net [port_net $block scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The scan output was tied low in the RTL. The tie cell is removed and the
    # last flop drives the port through its own buffer.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $out_net]
    if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set out_net [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $out_net]
    }
    if {$driver ne ""} {
        set tie [$driver getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            utl::error FLW 931 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        $driver disconnect
        odb::dbInst_destroy $tie
    }
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    puts [format "scan: chain %d has %d flops from %s to %s" $chain [llength $members] \
        [[lindex $members 0] getName] [$last getName]]
}
global_connect
