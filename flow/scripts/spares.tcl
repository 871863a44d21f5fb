# spare cells for metal-only fixes
# The core is cut into tiles, and every tile that holds at least
# spare_tile_registers registers gets one set of gates at the centre of its
# registers. A tile with fewer registers joins the nearest tile that has
# enough. A tile that holds at least spare_control_registers registers of the
# AHB slave, the configuration crossing, the reset synchronizers or the run
# control gets a second set at the centre of those. Registers in the SRAM
# channels' partial blockages count for neither, since the channels are kept
# for the SRAMs' capture and launch registers. Every input is tied low by tie
# cells of the set's own, at most eight loads each, and every output is left
# open. Cells and tie nets are dont_touch, so that the resizer, the tree and
# the repair rounds leave them alone. A patch finds them by the name
# spare_SET_CELL_COPY. Detailed placement legalizes them with the rest.
set spare_tile 200.0
set spare_tile_registers 32
set spare_control_registers 16
set spare_cells {
    sg13g2_inv_1 4
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_a21oi_1 2
    sg13g2_o21ai_1 2
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_dlygate4sd3_1 1
    sg13g2_tiehi 1
    sg13g2_tielo 1
}
set spare_control {u_ahb_regs.* u_cfg_sync.* u_hclk_reset.* u_core_reset.* run_*}
set spare_tie_fanout 8

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($spare_tile * $dbu)}]
set core [$block getCoreArea]

set channels {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_in_channel {x y channels} {
    foreach channel $channels {
        lassign $channel left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# registers by tile
set tiles [dict create]
set controls [dict create]
set in_channels 0
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(s?df|dl)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_in_channel $x $y $channels]} {
        incr in_channels
        continue
    }
    set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
    dict lappend tiles $key [list $x $y]
    foreach pattern $spare_control {
        if {[string match $pattern [$inst getName]]} {
            dict lappend controls $key [list $x $y]
            break
        }
    }
}

# small tiles join the nearest full one
set full {}
dict for {key points} $tiles {
    if {[llength $points] >= $spare_tile_registers} {
        lappend full $key
    }
}
dict for {key points} $tiles {
    if {[llength $points] >= $spare_tile_registers} {
        continue
    }
    lassign $key column row
    set nearest ""
    foreach other $full {
        lassign $other other_column other_row
        set distance [expr {abs($other_column - $column) + abs($other_row - $row)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $other
            set nearest_distance $distance
        }
    }
    dict set tiles $nearest [concat [dict get $tiles $nearest] $points]
    dict unset tiles $key
}

proc spare_centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# a centre that falls in a channel or on a macro moves to the nearest register
proc spare_site {points channels block} {
    lassign [spare_centre $points] centre_x centre_y
    set blocked [spare_in_channel $centre_x $centre_y $channels]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
                set blocked 1
            }
        }
    }
    if {!$blocked} {
        return [list $centre_x $centre_y]
    }
    set best ""
    foreach point $points {
        lassign $point x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

set sites {}
set second 0
foreach key [lsort -dictionary [dict keys $tiles]] {
    lappend sites [spare_site [dict get $tiles $key] $channels $block]
    if {[dict exists $controls $key] && [llength [dict get $controls $key]] >= $spare_control_registers} {
        lappend sites [spare_site [dict get $controls $key] $channels $block]
        incr second
    }
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 921 "spare cell master $name not found"
    }
    return $master
}

# the sets
set low [spare_master sg13g2_tielo]
set count 0
set spares {}
set area 0.0
set by_type [dict create]
foreach site $sites {
    lassign $site centre_x centre_y
    set inputs {}
    set index 0
    foreach {name copies} $spare_cells {
        set master [spare_master $name]
        for {set copy 0} {$copy < $copies} {incr copy} {
            set inst_name [format "spare_%d_%s_%d" $count [string range $name 7 end] $copy]
            set inst [odb::dbInst_create $block $master $inst_name]
            set offset_x [expr {($index % 4) * round(6 * $dbu)}]
            set offset_y [expr {($index / 4) * round(3.78 * $dbu)}]
            $inst setLocation [expr {$centre_x + $offset_x}] [expr {$centre_y + $offset_y}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            incr index
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            dict incr by_type $name
        }
    }

    # input ties, eight loads each
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $low [format "spare_%d_input_tie_%d" $count $tie_index]]
        $tie setLocation [expr {$centre_x - round(6 * $dbu)}] [expr {$centre_y + $tie_index * round(3.78 * $dbu)}]
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set net [odb::dbNet_create $block [format "spare_%d_tie_%d" $count $tie_index]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend spares $net
        set area [expr {$area + [$low getWidth] * [$low getHeight] / double($dbu * $dbu)}]
        dict incr by_type "sg13g2_tielo (input ties)"
        incr tie_index
    }
    incr count
}

# supplies first, and dont_touch last, since odb refuses to connect such a cell
global_connect
foreach object $spares {
    $object setDoNotTouch 1
}

# inventory
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report [format "spare sets: %d in %d tiles of %.0f um with at least %d registers, %d with a second set for control registers" \
    $count [dict size $tiles] $spare_tile $spare_tile_registers $second]
puts $report [format "registers in SRAM channels, not counted: %d" $in_channels]
dict for {name number} $by_type {
    puts $report [format "  %-32s %5d" $name $number]
}
set base_area [expr {$cell_area - $area}]
puts $report [format "spare area: %.1f um2, %.2f%% of the other standard cells (%.0f um2)" \
    $area [expr {100.0 * $area / $base_area}] $base_area]

# reach: the Manhattan distance from each register outside the channels to
# the nearest set, before legalization
set reach {}
dict for {key points} $tiles {
    foreach point $points {
        lassign $point x y
        set nearest -1
        foreach site $sites {
            lassign $site site_x site_y
            set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
            if {$nearest < 0 || $distance < $nearest} {
                set nearest $distance
            }
        }
        lappend reach $nearest
    }
}
set reach [lsort -integer $reach]
set registers [llength $reach]
puts $report [format "register to the nearest set, Manhattan: median %.1f um, 95%% within %.1f um, farthest %.1f um" \
    [expr {[lindex $reach [expr {$registers / 2}]] / double($dbu)}] \
    [expr {[lindex $reach [expr {int($registers * 0.95)}]] / double($dbu)}] \
    [expr {[lindex $reach end] / double($dbu)}]]

# supplies of every spare
set unconnected 0
foreach object $spares {
    if {[catch {$object getMaster}]} {
        continue
    }
    foreach iterm [$object getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
puts $report [format "spare supply pins without a net: %d" $unconnected]
close $report
puts [format "spare cells: %d sets, %.1f um2" $count $area]
