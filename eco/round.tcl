set ::eco_round 1
source [file join [file dirname [info script]] count_changes.tcl]
source [file join [file dirname [info script]] limit_buffers.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] gate_buffers.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] calibrate_rc.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

proc slack_line {label} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        dict set figures $corner setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        dict set figures $corner tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        dict set figures $corner hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    set line [format "%-28s setup %8.3f ns  tns %10.3f ns  hold %8.3f ns slow  %8.3f ns fast" $label \
        [dict get $figures slow setup] [dict get $figures slow tns] \
        [dict get $figures slow hold] [dict get $figures fast hold]]
    puts $line
    return $line
}

proc read_parasitics {slow fast} {
    read_spef -corner slow $slow
    read_spef -corner fast $fast
}

proc route_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set count 0
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

# start database, routed parasitics, constraints at this round's period
# The parasitics come first, as in sign-off, since the SDC takes each port's
# reference register from the clock arrivals that it finds (at_mean_arrival):
# read before them, it can choose another register than sign-off does, and the
# port paths are then repaired against other budgets (run15's repair left
# 0.020 ns of hold on scan_in[1] for sign-off to find).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
# estimates of the changed nets matched to the extraction (calibrate_rc.tcl)
set calibration [calibrate_rc [list slow $::env(ECO_SLOW_SPEF) fast $::env(ECO_FAST_SPEF)]]
log_cmd read_parasitics $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set report [list "round $::env(FLOW_VARIANT) at $::env(CORE_PERIOD) ns from $::env(ECO_START)"]
lappend report [slack_line "start, read parasitics"]
lappend report {*}$calibration

# routing settings of the base
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# clock root kept as it is
set clock_net [[$block findBTerm core_clk] getNet]
$clock_net setDoNotTouch 1
foreach iterm [$clock_net getITerms] {
    [$iterm getInst] setDoNotTouch 1
}

remove_fillers
set before [placed_instances $block]
set before_pins [dict create]
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_pins [$net getName] [lsort $pins]
}

# repair on the routed parasitics
# The resizer times every net that it changes with its own estimate, and a
# placement estimate takes each wire straight, although no signal crosses an
# SRAM below Metal5: the first repair trial on run12 buffered nets across the
# bank column for straight wires, and 48 of them broke the slew limit again
# once routed. The changed nets are therefore estimated from global routes
# (those stored with the database, see below), and every other net keeps its
# extracted parasitics. estimate_parasitics -global_routing fails once the incremental
# route has started.
# The nets that this round routes are planned with no track over the SRAMs
# below Metal5, where the first trial left one net in shorts. Metal5 stays open
# over them, as in the flow's own route (run15's second ECO trial routed clean
# so). Wires that stay keep their routes.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set region [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        foreach layer {Metal2 Metal3 Metal4} {
            set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
        }
    }
}
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
# global_route routes no net that has wires: it takes the routes stored with
# the database, and the flow's final database holds those of its global route.
# A round writes back routes that the resizer can no longer follow: on run15's
# repaired database, 17 nets missed a pin (EST-0026), and a second round then
# stopped on one net after another with RSZ-0074 ("found route to 1 pins,
# expected 2") on nets that the first round had not changed. A round from the
# flow's database (ECO_ESTIMATE global_routing) therefore estimates the changed
# nets from the stored routes, and a round from a round's database
# (ECO_ESTIMATE placement) estimates them from placement, where a wire runs
# straight even across an SRAM; the round after it reads their extraction.
# Nets whose stored routes miss a pin lose their wires and routes and are
# routed globally again; the detailed route below routes them anew.
proc unrouted_nets {} {
    tee -variable estimate_log -quiet {estimate_parasitics -global_routing}
    set names [dict create]
    foreach {all name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $estimate_log] {
        dict set names $name 1
    }
    if {[regexp -all {EST-0026} $estimate_log] > 0 && [dict size $names] == 0} {
        error "eco: EST-0026 lines that this round cannot read:\n$estimate_log"
    }
    return [dict keys $names]
}
set unrouted {}
if {$::env(ECO_ESTIMATE) eq "global_routing"} {
    set unrouted [unrouted_nets]
    puts "eco: [llength $unrouted] nets whose stored routes miss a pin"
    if {[llength $unrouted] > 0} {
        foreach name $unrouted {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of EST-0026 not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
        }
        log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        set left [unrouted_nets]
        if {[llength $left] > 0} {
            error "eco: nets still without a whole global route: $left"
        }
    }
} elseif {$::env(ECO_ESTIMATE) eq "placement"} {
    # A round's database also holds stored routes that miss a pin, and the
    # resizer stops on them (RSZ-0074), so resize_step holds such nets as
    # they are: in release 1.1's release run, the ECO round held 15, among
    # them u_cmac.s3_real[3], where the revision's worst path starts, and
    # ended at +0.032 ns. With ECO_REROUTE_STALE set to 1, they lose their
    # wires and are routed globally again first, as in a round from the
    # flow's database. It is 0 in the released flow.
    if {$::env(ECO_REROUTE_STALE) == 1} {
        set unrouted [unrouted_nets]
        puts "eco: [llength $unrouted] nets whose stored routes miss a pin"
        foreach name $unrouted {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: net $name of EST-0026 not found"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
        }
        if {[llength $unrouted] > 0} {
            log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
            set left [unrouted_nets]
            if {[llength $left] > 0} {
                error "eco: nets still without a whole global route: $left"
            }
        }
    } elseif {$::env(ECO_REROUTE_STALE) != 0} {
        error "eco: ECO_REROUTE_STALE is 0 or 1, not $::env(ECO_REROUTE_STALE)"
    }
    estimate_parasitics -placement
} else {
    error "eco: ECO_ESTIMATE is global_routing or placement, not $::env(ECO_ESTIMATE)"
}
log_cmd read_parasitics $::env(ECO_SLOW_SPEF) $::env(ECO_FAST_SPEF)
lappend report [slack_line "global route, extraction"]
lappend report "estimate of changed nets      $::env(ECO_ESTIMATE)"
lappend report "nets routed globally again    [llength $unrouted]"
global_route -start_incremental
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
}
# Slews within the library's limit of 2.5 ns still cost whole cycles on the
# nets that cross the SRAM columns: the worst setup path of run13 ran through
# a nand2 and an a22oi at 1.9 and 2.8 ns of slew on 205 and 215 fF, which the
# global routes had estimated at 150 and 122 fF. Setup repair did not buffer
# them on extracted parasitics, so the design repair holds every net to a
# share of its limits instead.
set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(ECO_CAP_MARGIN)
# setup is repaired to a margin over the round's own estimate (eco.mk)
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)

# The resizer also stops on a net whose stored route it cannot follow to every
# pin although the estimate found one (RSZ-0074 on _076358_, a three-pin net
# that run15's first repair round had not changed). Such a net is held as it
# is, and the step runs again from its start.
set ::held_nets {}
# A held net's pins can still be moved by a later repair: the ECO round from
# run17's three-round repair stopped with ODB-0372 ("Attempt to disconnect
# iterm _236080_/A of dont_touch net _024572_") after eight held nets. The
# instance of such a pin is then held as well, and the step runs again.
set ::held_insts {}
proc resize_step {args} {
    for {set attempt 0} {$attempt < 40} {incr attempt} {
        if {![catch {tee -variable ::resize_log $args} message]} {
            return
        }
        if {[regexp {RSZ-0074\] [^\n]* and net '([^']+)'} $::resize_log all name]} {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL" || [$net isDoNotTouch]} {
                error "eco: RSZ-0074 again on net $name"
            }
            $net setDoNotTouch 1
            lappend ::held_nets $name
            puts "eco: net $name held as it is, [lindex $args 0] again"
        } elseif {[regexp {ODB-0372\] Attempt to disconnect iterm (\S+)/[^/\s]+ of dont_touch net} $::resize_log all name]} {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} {
                set name [string map {\\ {}} $name]
                set inst [[ord::get_db_block] findInst $name]
            }
            if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                error "eco: ODB-0372 again on instance $name"
            }
            $inst setDoNotTouch 1
            lappend ::held_insts $name
            puts "eco: instance $name on a held net held as it is, [lindex $args 0] again"
        } else {
            error $message
        }
    }
    error "eco: [lindex $args 0] stopped 40 times on RSZ-0074 or ODB-0372"
}

# The design repair counts antenna diodes as loads, and the Liberty fanout
# limit of 8 then binds on nets that sign-off, which counts no diode, holds
# within it. On release 1.1's second release run, ECO round 2 put a buffer in
# front of a net of four loads and six diodes beside u_bank3, which routed
# drove 216 fF and cost 0.665 ns of setup. With ECO_DIODE_HOLD set to 1, nets
# that exceed the limit only by their diodes are held while the design repair
# runs (the timing repairs may still change them). It is 0 in the released
# flow, which was built without it.
set diode_held {}
if {$::env(ECO_DIODE_HOLD) == 1} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$loads <= 8 && $loads + $diodes > 8} {
            $net setDoNotTouch 1
            lappend diode_held $net
        }
    }
    puts "eco: [llength $diode_held] nets over the fanout limit by their diodes alone held during the design repair"
} elseif {$::env(ECO_DIODE_HOLD) != 0} {
    error "eco: ECO_DIODE_HOLD is 0 or 1, not $::env(ECO_DIODE_HOLD)"
}
resize_step repair_design_helper
foreach net $diode_held {
    $net setDoNotTouch 0
}

# clock gates that drive long wires get a buffer beside them (see
# gate_buffers.tcl), ahead of the timing repairs, which then see their
# registers' new clock arrivals. Placed ahead of the design repair, the first
# of them stopped the round in the detailed placer's legality query (SIGFPE in
# Opendp::pointOffMacro) on run17.
set gate_buffer_count [gate_buffers sg13g2_buf_16]
# clock arrivals balanced on the round's extraction (see clock_balance.tcl), in
# repair rounds only, also ahead of the timing repairs; an ECO round keeps the
# repaired base's tree
set balance_count 0
if {$::env(ECO_CLOCK_BALANCE) == 1} {
    set balance_count [clock_balance sg13g2_buf_4]
} elseif {$::env(ECO_CLOCK_BALANCE) != 0} {
    error "eco: ECO_CLOCK_BALANCE is 0 or 1, not $::env(ECO_CLOCK_BALANCE)"
}
set passes {}
if {[info exists ::env(ECO_REPAIR_PASSES)] && $::env(ECO_REPAIR_PASSES) ne ""} {
    set passes [list -max_passes $::env(ECO_REPAIR_PASSES)]
}
# Buffer removal is left out, because removing a buffer merges the global
# routes of its two nets, which fails on routes read back from the database
# (GRT-0703).
resize_step repair_timing_helper -setup -skip_buffer_removal {*}$passes
resize_step repair_timing_helper -hold {*}$passes

# rebuffer chains of this round
# Chains of three or more new rebuffer cells are taken out again, named one by
# one, since remove_buffers with an empty list strips every buffer.
set chain_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $before $name]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getName]
        }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] && ![dict exists $before [lindex $loads 0]]} {
        dict set next_in_chain $name [lindex $loads 0]
    }
}
if {[info exists next_in_chain]} {
    set heads [dict keys $next_in_chain]
    foreach tail [dict values $next_in_chain] {
        set heads [lsearch -all -inline -exact -not $heads $tail]
    }
    foreach head $heads {
        set chain [list $head]
        while {[dict exists $next_in_chain [lindex $chain end]]} {
            lappend chain [dict get $next_in_chain [lindex $chain end]]
        }
        if {[llength $chain] >= 3} {
            lappend chain_cells {*}$chain
        }
    }
}
puts "rebuffer chains: [llength $chain_cells] new cells in chains of three or more"
if {[llength $chain_cells] > 0} {
    remove_buffers {*}$chain_cells
    resize_step repair_timing_helper -setup -skip_buffer_removal {*}$passes
    resize_step repair_timing_helper -hold {*}$passes
}

# pins over a limit on their extracted parasitics (see limit_buffers.tcl)
set limit_count [limit_buffers sg13g2_buf_4]
puts "eco: $limit_count buffers for pins over a slew or capacitance limit"

# registers clocked from far away join a leaf beside them (see clock_sinks.tcl)
# This edits the database directly, which the estimate of the repairs above
# does not follow (EST-0104 in the next timing update), so it comes after the
# last timing query of the round; the extraction at the end times it.
set clock_sink_count [clock_sinks]

# legalize with every unchanged cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [instance_entry $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved
set after [placed_instances $block]
set touched [dict create]
dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [lsort $pins]} {
        dict set touched [$net getName] 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $touched] nets changed, $rerouted wires removed"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route, then antennas while any remain
# repair_antennas routes the diode nets globally again and stops on the
# overflow that the base carries (GRT-0232) unless it may keep congestion.
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}

# nets that the router leaves in violation
# A net that the router still cannot mend loses its wires and is routed
# again from its guides.
proc violating_nets {report} {
    set nets {}
    if {![file exists $report]} {
        return $nets
    }
    set in [open $report]
    while {[gets $in line] >= 0} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
                lappend nets $net
            }
        }
    }
    close $in
    return $nets
}

# A net that the router leaves in violation is routed again from a global
# route of its own. After its antenna diode, run16's and run17's repair rounds
# planned stage_data[167] straight across u_ct3 on Metal4, although no signal
# crosses an SRAM upright below Metal5 and the channel it enters opens at both
# ends; with its wires alone destroyed, it stayed in the same 11 to 41 shorts
# through every retry. With its stored route cleared too, the global router
# plans it again around the macros, whose bodies are closed to it.
proc route_until_clean {route_args} {
    log_cmd detailed_route {*}$route_args
    for {set retry 0} {$retry < 2} {incr retry} {
        set stuck [violating_nets $::env(REPORTS_DIR)/6_eco_drc.rpt]
        if {[llength $stuck] == 0} {
            return
        }
        puts "eco: [llength $stuck] nets left in violation, routed again from a new global route"
        foreach net $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $net clearGuides
        }
        log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS)
        log_cmd detailed_route {*}$route_args
    }
}

# SRAM bodies closed to the router
# The macro's abstract obstructs Metal2 to Metal4 shape by shape, and a net
# rerouted after its antenna diode went straight over u_bank3 on Metal4
# between the supply stripes, in the same 36 to 74 shorts in every retry of
# run14's repair and ECO rounds. While this round routes, each SRAM body
# beyond 12 um from its pin edge is a routing obstruction on Metal2 to Metal4.
set sram_holds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set edge [expr {12 * $dbu}]
    if {[$inst getOrient] in {MX R180}} {
        set body [list [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $edge}]]
    } else {
        set body [list [$box xMin] [expr {[$box yMin] + $edge}] [$box xMax] [$box yMax]]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        lappend sram_holds [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$body]
    }
}

route_until_clean $route_args
for {set round 0} {$round < $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas] == 0} {
        break
    }
    log_cmd repair_antennas -allow_congestion
    route_until_clean $route_args
}
foreach obstruction $sram_holds {
    odb::dbObstruction_destroy $obstruction
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt

# fill and supplies
foreach name $::held_nets {
    [$block findNet $name] setDoNotTouch 0
}
foreach name $::held_insts {
    [$block findInst $name] setDoNotTouch 0
}
$clock_net setDoNotTouch 0
foreach iterm [$clock_net getITerms] {
    [$iterm getInst] setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# figures on the extracted result
# The extraction is nominal, with the technology's cut resistances. Each
# corner reads a copy with that corner's capacitance unit from the SPEF that
# the round started from, so that the figures stand where sign-off's
# extraction of this database will (run17's second round ended at +0.341 ns
# on the nominal copy alone, sign-off -0.059 ns).
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_eco.spef
spef_for_corner $::env(OBJECTS_DIR)/6_eco.spef $::env(OBJECTS_DIR)/6_eco_slow.spef [spef_cap_scale $::env(ECO_SLOW_SPEF)]
spef_for_corner $::env(OBJECTS_DIR)/6_eco.spef $::env(OBJECTS_DIR)/6_eco_fast.spef [spef_cap_scale $::env(ECO_FAST_SPEF)]
log_cmd read_parasitics $::env(OBJECTS_DIR)/6_eco_slow.spef $::env(OBJECTS_DIR)/6_eco_fast.spef
lappend report [slack_line "end, extraction by corner"]
lappend report "least capacitance slack       [worst_capacitance_check]"
lappend report "routing violations          [route_violations $::env(REPORTS_DIR)/6_eco_drc.rpt]"
lappend report "buffers for pins over a limit  $limit_count"
lappend report "registers moved to a near clock leaf  $clock_sink_count"
lappend report "buffers beside clock gates      $gate_buffer_count"
lappend report "buffers to balance clock arrivals  $balance_count"
lappend report "nets held on RSZ-0074       [llength $::held_nets] [join $::held_nets { }]"
lappend report "instances held on ODB-0372  [llength $::held_insts] [join $::held_insts { }]"
lappend report "antenna nets                [check_antennas]"

lappend report "" "this round against its start"
lappend report {*}[change_lines [compare_instances $before [placed_instances $block]] "the start"]

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE)
set base_block [[$base_db getChip] getBlock]
lappend report "" "against the base $::env(ECO_BASE)"
lappend report {*}[change_lines [compare_instances [placed_instances $base_block] [placed_instances $block]]]
if {[llength [frozen_differences $base_block $block]]} {
    lappend report "macros or clock root changed" {*}[frozen_differences $base_block $block]
} else {
    lappend report "macros and clock root unchanged"
}

set out [open $::env(REPORTS_DIR)/6_eco_round.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]
