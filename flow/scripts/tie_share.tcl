# shared tie cells
# The floorplan gives every tied pin a tie cell of its own (10,243 in
# release 1.0, most of them on the RESET_B pins of registers without a
# reset). Once the loads are placed, each kind of tie cell is shared by up to
# eight loads, the library's fanout limit, that lie within a 40 um square.
# The cell nearest the group's centre is kept and moved there, and the others
# are removed with their nets.
set tie_fanout 8
set tie_span 40.0

proc tie_location {iterm} {
    return [[$iterm getInst] getLocation]
}

# loads in strips SPAN high, each strip cut from west to east into groups of
# at most LIMIT loads and SPAN wide
proc tie_groups {loads limit span} {
    set strips [dict create]
    foreach load $loads {
        lassign [tie_location $load] x y
        dict lappend strips [expr {$y / $span}] [list $x $load]
    }
    set groups {}
    foreach strip [lsort -integer [dict keys $strips]] {
        set group {}
        set group_x 0
        foreach item [lsort -integer -index 0 [dict get $strips $strip]] {
            lassign $item x load
            if {[llength $group] == $limit || ([llength $group] > 0 && $x - $group_x > $span)} {
                lappend groups $group
                set group {}
            }
            if {[llength $group] == 0} {
                set group_x $x
            }
            lappend group $load
        }
        lappend groups $group
    }
    return $groups
}

set block [ord::get_db_block]
set span [expr {round($tie_span * [$block getDbUnitsPerMicron])}]
# the platform's tie cells, whose settings the placement step does not receive
foreach {tie_master tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_master} {
            continue
        }
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL"} {
            continue
        }

        # constant outputs keep their own tie cell
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        lappend ties $inst
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
    }
    if {[llength $loads] == 0} {
        continue
    }

    set groups [tie_groups $loads $tie_fanout $span]
    set kept [dict create]
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign [tie_location $load] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre_x [expr {round($sum_x / [llength $group])}]
        set centre_y [expr {round($sum_y / [llength $group])}]

        # the group's own tie cell nearest its centre
        set best ""
        set best_distance 0
        foreach load $group {
            set driver ""
            foreach iterm [[$load getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq $tie_master} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || [dict exists $kept $driver]} {
                continue
            }
            lassign [$driver getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $driver
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 911 "no free $tie_master among a group of [llength $group] loads"
        }
        dict set kept $best 1
        set shared [[$best findITerm $tie_port] getNet]
        foreach load $group {
            if {[$load getNet] ne $shared} {
                $load disconnect
                $load connect $shared
            }
        }
        $best setLocation $centre_x $centre_y
    }

    set removed 0
    foreach inst $ties {
        if {[dict exists $kept $inst]} {
            continue
        }
        set net [[$inst findITerm $tie_port] getNet]
        if {[llength [$net getITerms]] != 1} {
            utl::error FLW 912 "tie cell [$inst getName] still drives loads"
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts [format "tie cells: %s shared by %d loads, %d kept, %d removed" \
        $tie_master [llength $loads] [dict size $kept] $removed]
}
