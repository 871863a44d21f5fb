# openroad -no_splash -exit scripts/power_breakdown.tcl, run by
# scripts/power_breakdown.py with BREAKDOWN_* set

set out $::env(BREAKDOWN_OUT)
foreach lib $::env(BREAKDOWN_LIBS) {
    read_liberty $lib
}
read_db $::env(BREAKDOWN_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(BREAKDOWN_PORTS)
# the activity file fills an array in a namespace of its own
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)
set scene [sta::cmd_scene]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_register {master_name} {
    return [regexp {^sg13g2_s?dfrbpq?_[0-9]+$} $master_name]
}

proc is_buffer {master_name} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master_name]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_activity {iterm} {
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "the timer has no pin [$iterm getName /]"
    }
    return [lindex [get_property $pin activity] 0]
}

proc pin_cap {iterm} {
    set port [[sta::find_pin [$iterm getName /]] liberty_port]
    if {$port eq "NULL"} {
        return 0
    }
    return [$port capacitance $::scene max]
}

# routed length, the segments of every path without vias
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} {
                incr length [$box getLength]
            }
        }
    }
    return [expr {double($length) / $::dbu}]
}

# clock trees from their ports
# A cell's level counts the buffers on its path from the port, itself
# included for a buffer. A gate passes its level on to its own tree.
set clock_file [open $out/clock_cells.tsv w]
puts $clock_file "instance\tmaster\tclock\trole\tlevel\tgate\tdriver\tpin_cap_f\tpin_density"
set net_file [open $out/clock_nets.tsv w]
puts $net_file "net\tdriver\tdriver_master\tclock\tlevel\tgate\tsinks\tpin_cap_f\twire_cap_f\twire_um\tdensity"
set clock_nets {}
set clock_cells {}
foreach clock_port {core_clk hclk} {
    set bterm [$block findBTerm $clock_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock port $clock_port"
    }
    set pending [list [list [$bterm getNet] 0 - $clock_port]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net level gate driver
        set net_name [plain [$net getName]]
        if {[dict exists $clock_nets $net_name]} {
            error "clock net $net_name reached twice"
        }
        dict set clock_nets $net_name 1
        set sta_net [sta::find_net [$net getName]]
        set driver_master [expr {$driver eq $clock_port ? "port" : [[[$block findInst $driver] getMaster] getName]}]
        set density [expr {$driver eq $clock_port ? [lindex [get_property [get_ports $clock_port] activity] 0] \
            : [pin_activity [output_iterm [$block findInst $driver]]]}]
        puts $net_file [join [list $net_name [plain $driver] $driver_master $clock_port $level [plain $gate] \
            [llength [input_sinks $net]] [sta::Net_pin_capacitance $sta_net $scene max] \
            [sta::Net_wire_capacitance $sta_net $scene max] [wire_length $net] $density] \t]
        foreach iterm [input_sinks $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            set next_net NULL
            if {[$master isBlock]} {
                set role [expr {$pin eq "A_CLK" ? "sram" : "other"}]
            } elseif {$master_name eq "sg13g2_slgcp_1"} {
                set role [expr {$pin eq "CLK" ? "gate" : "other"}]
                set next_net [[$inst findITerm GCLK] getNet]
            } elseif {[is_register $master_name]} {
                set role [expr {$pin eq "CLK" ? "register" : "other"}]
            } elseif {[is_buffer $master_name]} {
                set output [output_iterm $inst]
                set next_net [$output getNet]
                if {$next_net eq "NULL" || [llength [input_sinks $next_net]] == 0} {
                    set role dummy
                    set next_net NULL
                } else {
                    set role buffer
                }
            } else {
                set role other
            }
            set cell_level [expr {$role eq "buffer" ? $level + 1 : $level}]
            puts $clock_file [join [list [plain [$inst getName]] $master_name $clock_port $role $cell_level \
                [plain $gate] [plain $driver] [pin_cap $iterm] [pin_activity $iterm]] \t]
            dict set clock_cells [$inst getName] $role
            if {$next_net ne "NULL" && $role in {buffer gate}} {
                set next_gate [expr {$role eq "gate" ? [$inst getName] : $gate}]
                lappend pending [list $next_net $cell_level $next_gate [$inst getName]]
            }
        }
    }
}
close $clock_file
close $net_file

# owner of every cell, by the register, SRAM, clock gate or output port
# that it reaches first through its fan-out
set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[is_register $master_name] || [$master isBlock] || $master_name eq "sg13g2_slgcp_1"} {
        dict set owner [$inst getName] [plain [$inst getName]]
        lappend queue $inst
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && ![dict exists $owner [[$driver getInst] getName]]} {
        dict set owner [[$driver getInst] getName] port:[plain [$bterm getName]]
        lappend queue [$driver getInst]
    }
}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set name [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[dict exists $clock_nets [plain [[$iterm getNet] getName]]]} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        if {![dict exists $owner [$source getName]] && ![dict exists $clock_cells [$source getName]]} {
            dict set owner [$source getName] $name
            lappend queue $source
        }
    }
}

# the root of each buffer tree, through buffers and delay cells
proc buffer_root {inst} {
    set depth 0
    while {$depth < 1000} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list none - -]
        }
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [list [$net getName] port:[plain [$bterm getName]] port]
            }
            return [list [$net getName] - -]
        }
        set source [$driver getInst]
        set master_name [[$source getMaster] getName]
        if {![regexp {^sg13g2_(buf_[0-9]+|dlygate4sd3_1)$} $master_name]} {
            return [list [$net getName] [plain [$source getName]] $master_name/[[$driver getMTerm] getName]]
        }
        set inst $source
        incr depth
    }
    error "buffer loop at [$inst getName]"
}

# what a root net reaches at the far side of its buffers
proc leaf_pins {net} {
    set counts [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [input_sinks $current] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd3_1)$} $master_name]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
                continue
            }
            if {[is_register $master_name]} {
                dict incr counts register/$pin
            } elseif {[$master isBlock]} {
                dict incr counts sram/$pin
            } elseif {$master_name eq "sg13g2_slgcp_1"} {
                dict incr counts gate/$pin
            } else {
                dict incr counts logic
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                dict incr counts port
            }
        }
    }
    set text {}
    foreach {key value} $counts {
        lappend text $key=$value
    }
    return [join $text ,]
}

# every cell but fillers
set cell_file [open $out/cells.tsv w]
puts $cell_file "instance\tmaster\tarea_um2\towner\tbuffer_root\troot_driver\troot_pin\tloads"
set roots [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isFiller] || [regexp {^sg13g2_(fill|decap)} $master_name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    set cell_owner [expr {[dict exists $owner $name] ? [dict get $owner $name] : "-"}]
    set root [list - - -]
    if {[regexp {^sg13g2_buf_[0-9]+$} $master_name] && ![dict exists $clock_cells $name]} {
        set root [buffer_root $inst]
        if {[lindex $root 0] ne "none"} {
            dict set roots [lindex $root 0] 1
        }
    }
    set loads -
    if {$master_name in {sg13g2_tiehi sg13g2_tielo}} {
        set loads {}
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            foreach iterm [input_sinks [$output getNet]] {
                lappend loads [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            }
            foreach bterm [[$output getNet] getBTerms] {
                lappend loads port
            }
        }
        set loads [expr {[llength $loads] ? [join $loads ,] : "none"}]
    }
    lset root 0 [plain [lindex $root 0]]
    puts $cell_file [join [list [plain $name] $master_name $area $cell_owner {*}$root $loads] \t]
}
close $cell_file

set root_file [open $out/buffer_roots.tsv w]
puts $root_file "net\tleaves"
foreach net_name [dict keys $roots] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    puts $root_file "[plain $net_name]\t[leaf_pins $net]"
}
close $root_file

# clock pin share of register internal power
# Every pin of a register but its clock is set to no toggles, with its duty
# kept, so that what remains of its internal power is the clock pin's own.
set registers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[is_register $master_name] || $master_name eq "sg13g2_slgcp_1"} {
        lappend registers [sta::find_instance [$inst getName]]
    }
}
# Each activity is read before any is set, because a read after a change
# propagates the activity of the whole block again.
set full {}
set quiet {}
foreach inst $registers {
    lappend full [sta::instance_power $inst $scene]
    foreach pin [get_pins -of_objects $inst] {
        if {![$pin is_pwr_gnd] && [get_property $pin lib_pin_name] ne "CLK"} {
            lappend quiet $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
set power_file [open $out/register_power.tsv w]
puts $power_file "instance\tmaster\tclock_density\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach inst $registers power $full {
    set clock_only [sta::instance_power $inst $scene]
    set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
    puts $power_file [join [list [plain [get_full_name $inst]] [get_property $inst ref_name] \
        [lindex [get_property $clock_pin activity] 0] {*}[lrange $power 0 2] [lindex $clock_only 0]] \t]
}
close $power_file
puts "BREAKDOWN FINISHED"
