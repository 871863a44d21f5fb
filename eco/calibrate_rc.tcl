# Wire estimates of a round, matched to the extraction that it reads
#
# A round times every net that it changes with an estimate, and every other
# net with sign-off's extraction. The platform's estimate (setRC.tcl) is one
# nominal set of values for all corners, with 2 ohm a via cut, whereas the
# extraction gives each cut the technology's 20 ohm (Via1 to Via4) and scales
# every capacitance by the corner's factor, which its SPEF header carries as
# the capacitance unit (slow 1.12 pF, fast 0.88 pF). On run17's second repair
# round this left the changed nets 0.3 to 0.4 ns optimistic: the round ended
# at +0.341 ns on its own nominal extraction where sign-off read -0.059 ns,
# on a path through a new buf_1 that drives 238 fF.
#
# Here each corner's estimate takes the platform's values with the
# capacitance scaled by the factor in that corner's SPEF header and by the
# ratio of routed to estimated wire capacitance, and each via cut the
# technology's resistance. The ratio was measured on run17's second repair
# round: over 1,060 nets with more than 2 fF of estimated wire, the slow
# extraction held 1.178 times the placement estimate's wire capacitance, of
# which 1.12 is the corner (median 1.166, tenth and ninetieth percentiles
# 0.865 and 1.489).
set ::eco_detour 1.05

# capacitance unit of a SPEF file, as a factor on pF
proc spef_cap_scale {file} {
    set in [open $file]
    set scale ""
    for {set lines 0} {$lines < 40 && [gets $in line] >= 0} {incr lines} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line all number unit]} {
            switch -- [string toupper $unit] {
                PF { set scale $number }
                FF { set scale [expr {$number / 1000.0}] }
                default { error "calibrate_rc: capacitance unit $unit in $file" }
            }
            break
        }
    }
    close $in
    if {$scale eq ""} {
        error "calibrate_rc: no *C_UNIT in the header of $file"
    }
    return $scale
}

# the platform's nominal values, read from its setRC.tcl
proc platform_rc {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set layers {}
    foreach {all layer res cap} [regexp -all -inline -line \
        {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
        lappend layers $layer $res $cap
    }
    set wires {}
    foreach {all kind res cap} [regexp -all -inline -line \
        {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
        lappend wires $kind $res $cap
    }
    if {[llength $layers] == 0 || [llength $wires] != 6} {
        error "calibrate_rc: $file does not hold the layer and wire values this script reads"
    }
    return [list $layers $wires]
}

# corners: a list of corner name and SPEF file
proc calibrate_rc {corners} {
    lassign [platform_rc $::env(PLATFORM_DIR)/setRC.tcl] layers wires
    set tech [ord::get_db_tech]
    set lines {}
    foreach {corner spef} $corners {
        set factor [expr {[spef_cap_scale $spef] * $::eco_detour}]
        foreach {layer res cap} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
        }
        foreach {kind res cap} $wires {
            set_wire_rc -corner $corner -$kind -resistance $res -capacitance [expr {$cap * $factor}]
        }
        set cuts 0
        foreach layer [$tech getLayers] {
            if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
                # technology ohms, estimate kilo-ohms
                set_layer_rc -corner $corner -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
                incr cuts
            }
        }
        if {$cuts == 0} {
            error "calibrate_rc: no cut layer with a resistance in the technology"
        }
        lappend lines [format "estimate at %-5s capacitance x %.3f, %d cut layers at the technology's resistance" $corner $factor $cuts]
    }
    return $lines
}

# a copy of a nominal SPEF with another corner's capacitance unit
proc spef_for_corner {nominal copy scale} {
    set in [open $nominal]
    set out [open $copy w]
    set done 0
    while {[gets $in line] >= 0} {
        if {!$done && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            set line "*C_UNIT $scale PF"
            set done 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$done} {
        error "calibrate_rc: no '*C_UNIT 1 PF' line in $nominal"
    }
}
