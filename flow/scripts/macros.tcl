# the pins come first, so that u_eig can be placed between them
source $::env(FLOW_DIR)/scripts/pins.tcl

proc find_sram {fragment} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
            continue
        }
        if {[regexp "(^|\[./\])${fragment}(\[./\]|\$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "expected one SRAM named *$fragment*, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {fragment x y orientation} {
    set inst [find_sram $fragment]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc add_blockage {left bottom right top {max_density ""}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$max_density ne ""} {
        $blockage setSoft
        $blockage setMaxDensity $max_density
    }
}

proc snap {value pitch direction} {
    return [expr {$direction eq "up" ? ceil($value / $pitch - 1e-9) * $pitch : floor($value / $pitch + 1e-9) * $pitch}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set row_height 3.78
set site_width 0.48

# pair geometry
# The lower macro of a pair is mirrored so that both pin edges face the
# shared channel of about 100 um, and the upper macro starts on a row.
set channel [expr {[snap [expr {$sram_height + 100.0}] $row_height up] - $sram_height}]
set pair_height [expr {2 * $sram_height + $channel}]
set pair_pitch [snap [expr {$pair_height + 10.0}] $row_height up]

# columns of pairs
# Each column stands off the core edge by a strip of about 150 um, so that
# its channels open at both ends and nets can pass the column on either side.
set column_offset 150.0
set west_x [expr {$core_left + [snap $column_offset $site_width up]}]
set east_x [expr {$core_left + [snap [expr {$core_right - $column_offset - $sram_width - $core_left}] $site_width down]}]
set channel_density 40
foreach {x pairs} [list $west_x {{u_ct0 u_ct1} {u_ct2 u_ct3}} $east_x {{u_bank2 u_bank3} {u_bank0 u_bank1}}] {
    set y $core_bottom
    foreach pair $pairs {
        lassign $pair lower upper
        place_sram $lower $x $y MX
        place_sram $upper $x [expr {$y + $sram_height + $channel}] R0

        # channel density
        # A channel is held to 40% so that it keeps room for its own SRAMs'
        # capture and launch registers and their nets. Filled to 54 to 63% with
        # lane, bank and projection logic (run7), its mouth overflowed.
        add_blockage [expr {$x + 10.08}] [expr {$y + $sram_height + $row_height}] \
            [expr {$x + $sram_width - 10.08}] [expr {$y + $sram_height + $channel - $row_height}] $channel_density
        set y [expr {$y + $pair_pitch}]
    }

    # the backs of the two pairs face each other across a gap without pins
    add_blockage $x [expr {$core_bottom + $pair_height}] [expr {$x + $sram_width}] [expr {$core_bottom + $pair_pitch}]
}
set column_top [expr {$core_bottom + $pair_pitch + $pair_height}]

# projection memory
# u_proj stands back to back on the bank column with its pins facing north,
# toward the projection and output logic under the covariance pins.
set proj_y [expr {$column_top + $pair_pitch - $pair_height}]
place_sram u_proj $east_x $proj_y MX
add_blockage $east_x $column_top [expr {$east_x + $sram_width}] $proj_y

# engine memory
# u_eig lies on the north edge between the last snapshot pin and the first
# covariance pin, with its pins facing south into the engine logic.
proc pin_centres {pattern} {
    set centres {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
        }
    }
    return $centres
}
set snapshot_east [tcl::mathfunc::max {*}[pin_centres snap_*]]
set covariance_west [tcl::mathfunc::min {*}[pin_centres cov_*]]
set eig_y [expr {$core_bottom + [snap [expr {$core_top - $sram_height - $core_bottom}] $row_height down]}]
set eig_center [expr {($snapshot_east + $covariance_west) / 2.0}]
set eig_x [expr {$core_left + round(($eig_center - $sram_width / 2.0 - $core_left) / $site_width) * $site_width}]
place_sram u_eig $eig_x $eig_y R0

puts [format "macros: channel %.2f um, pair pitch %.2f um, columns at %.2f and %.2f um, u_proj at %.2f um, u_eig at %.2f %.2f um between pins at %.2f and %.2f um" \
    $channel $pair_pitch $west_x $east_x $proj_y $eig_x $eig_y $snapshot_east $covariance_west]
