# buffers at the channel mouths
# No signal can cross an SRAM on any layer, so a net between a channel and a
# pin behind the SRAM column must run out through the channel's mouth. The
# global router searches little beyond a net's bounding box and does not find
# that detour, so such a net is split by a buffer placed in the mouth, and
# each half then has a direct route. The buffers are kept from later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set mouth_master sg13g2_buf_4
# The buffers stand 80 um out from the column, so that a net from one of them
# to a pin behind the column has about ten routing cells of free corridor
# inside its bounding box.
set mouth_gap [expr {round(80.0 * $dbu)}]
set channel_margin [expr {round(4.0 * $dbu)}]
# the SRAM pins lie just inside the macro's edge, and count as the channel's
set pin_depth [expr {round(2.0 * $dbu)}]

# channels
# Macros of one column share their x. A gap of more than 50 um between two of
# them is a channel, and it opens on the side that faces the core's center.
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend columns [[$inst getBBox] xMin] $inst
    }
}
set channels {}
dict for {x macros} $columns {
    set sorted [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
    set left [[[lindex $sorted 0] getBBox] xMin]
    set right [[[lindex $sorted 0] getBBox] xMax]
    set west [expr {$left - [$core xMin] < [$core xMax] - $right}]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set bottom [[[lindex $sorted [expr {$index - 1}]] getBBox] yMax]
        set top [[[lindex $sorted $index] getBBox] yMin]
        if {$top - $bottom > 50 * $dbu} {
            lappend channels [list $left $bottom $right $top $west]
        }
    }
}

proc pin_point {object} {
    if {[string match *dbITerm* $object]} {
        lassign [$object getAvgXY] found x y
        if {!$found} {
            lassign [[$object getInst] getLocation] x y
        }
        return [list $x $y]
    }
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_driver {object} {
    if {[string match *dbITerm* $object]} {
        return [$object isOutputSignal]
    }
    return [expr {[$object getIoType] eq "INPUT"}]
}

proc sta_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set inserted 0
set channel_index 0
foreach channel $channels {
    lassign $channel left bottom right top west
    set mouth_x [expr {$west ? $right + $mouth_gap : $left - $mouth_gap}]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set inside {}
        set behind 0
        set outside {}
        set driver_inside 0
        foreach object [concat [$net getITerms] [$net getBTerms]] {
            lassign [pin_point $object] x y
            set in_channel [expr {$x >= $left && $x <= $right && $y >= $bottom - $pin_depth && $y <= $top + $pin_depth}]
            if {$in_channel} {
                lappend inside $object
            } else {
                lappend outside $object
                if {$x > $left && $x < $right} {
                    set behind 1
                }
            }
            if {[is_driver $object]} {
                set driver_inside $in_channel
            }
        }
        if {![llength $inside] || !$behind} {
            continue
        }

        # clock pins stay with the tree
        set loads [expr {$driver_inside ? $outside : $inside}]
        set load_pins {}
        set skip 0
        foreach object $loads {
            if {![string match *dbITerm* $object]} {
                set skip 1
                break
            }
            if {[[$object getMTerm] getSigType] eq "CLOCK"} {
                set skip 1
                break
            }
            lappend load_pins [get_pins [sta_pin_name $object]]
        }
        if {$skip || ![llength $load_pins]} {
            continue
        }

        set total 0
        foreach object $inside {
            incr total [lindex [pin_point $object] 1]
        }
        set mouth_y [expr {min(max($total / [llength $inside], $bottom + $channel_margin), $top - $channel_margin)}]
        set name mouth_buffer_${channel_index}_$inserted
        insert_buffer -buffer_cell $mouth_master -net [get_nets -of_objects [lindex $load_pins 0]] \
            -load_pins $load_pins -location [list [expr {double($mouth_x) / $dbu}] [expr {double($mouth_y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        set_dont_touch [get_cells $name]
        incr inserted
    }
    incr channel_index
}
puts "mouth buffers: [llength $channels] channels, $inserted buffers"
