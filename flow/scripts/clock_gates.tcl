# clock gates at the centre of their registers
# The library's clock gates come in one drive strength (sg13g2_slgcp_1), so a
# gate far from its registers drives the wire to the first buffer of its own
# tree alone: in run12 g_lane[1]'s sum_high gate sat 687 um from its
# registers, its output slew was 1.7 ns and its branch 1.3 ns late, which
# gave the worst hold path (-0.938 ns) and the port skew (1.294 ns). Each gate
# is moved here to the centre of its registers. Where that centre falls on a
# macro or inside an SRAM channel, whose interior takes no tree buffer, the
# gate goes to the nearest point outside them, so that the tree's first
# buffer can stand beside it.
proc clock_gate_obstacles {} {
    set block [ord::get_db_block]
    set margin [expr {5 * [$block getDbUnitsPerMicron]}]
    set boxes [channel_boxes]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    return $boxes
}

proc inside_box {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# nearest point outside every box, by stepping out of the box that holds the
# point in each of four directions, up to three boxes deep
proc outside_point {x y boxes} {
    set pending [list [list $x $y 0]]
    set best ""
    set best_distance 1e18
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item px py depth
        set box [inside_box $px $py $boxes]
        if {$box eq ""} {
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
            continue
        }
        if {$depth >= 3} {
            continue
        }
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list [expr {$x0 - 1}] $py] [list [expr {$x1 + 1}] $py] \
                               [list $px [expr {$y0 - 1}]] [list $px [expr {$y1 + 1}]]] {
            lappend pending [list {*}$candidate [expr {$depth + 1}]]
        }
    }
    if {$best eq ""} {
        return [list $x $y]
    }
    return $best
}

set clock_gate_boxes [clock_gate_obstacles]
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_gate_moves 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    lassign [outside_point [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $clock_gate_boxes] x y
    set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr clock_gate_moves
    puts [format "clock gate: %s to the centre of %d registers, moved %.0f um" [$inst getName] $count \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "clock gates: $clock_gate_moves placed at their registers"
