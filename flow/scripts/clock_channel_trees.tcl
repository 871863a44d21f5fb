# clock leaves inside the SRAM channels
# The channel interiors take no buffer while the tree is built
# (clock_channels.tcl), so the registers inside a channel, the SRAMs' capture
# registers among them, hang on leaf buffers outside it: in run12 u_bank0's
# rdata[40] was driven from 879 um away, with 315 ps of clock slew at the
# typical corner. Once the tree is built, each clock net's registers inside a
# channel are taken off it by position, at most eight to a group and at most
# 60 um across, and each group gets a buffer at its centre inside the
# channel. Where the net's driver stands more than 250 um from that centre,
# a second buffer at the channel's nearer end drives the groups of that half
# of the channel, so that no clock wire runs further than half a channel.
# Buffers built by a tree in the channels before (built during a trial) are
# left as they are.
set channel_fanout 8
set channel_cluster_span 60.0
set channel_repeat_distance 250.0
set channel_near_distance 120.0
set channel_end_gap 6.0
set ::channel_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]

proc channel_location {iterm} {
    return [[$iterm getInst] getLocation]
}

# loads split by position into groups of at most LIMIT loads and at most
# SPAN dbu across in either direction
proc channel_split {loads limit span} {
    set xs [lmap load $loads {lindex [channel_location $load] 0}]
    set ys [lmap load $loads {lindex [channel_location $load] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $limit && $width <= $span && $height <= $span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list channel_compare $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [channel_split [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [channel_split [lrange $sorted $half end] $limit $span]]
}

proc channel_compare {axis first second} {
    set a [lindex [channel_location $first] $axis]
    set b [lindex [channel_location $second] $axis]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

# a buffer at (x, y) between NET and the LOADS, which leave NET
proc channel_buffer {name net loads x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::channel_buffer_master "clkbuf_channel_$name"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_channel_$name"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    return [$buffer findITerm A]
}

proc centre {loads} {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [channel_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {$channel_cluster_span * $dbu}]
set repeat [expr {$channel_repeat_distance * $dbu}]
set near [expr {$channel_near_distance * $dbu}]
set gap [expr {$channel_end_gap * $dbu}]
set boxes [channel_boxes]

proc inside_channel {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# A leaf buffer whose registers all lie in one channel moves to the channel
# end nearer to the buffer that drives it, so that its input wire stays
# outside the column and its output runs along the channel only.
proc channel_leaf_to_end {net driver boxes gap} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        return 0
    }
    set home ""
    foreach load $loads {
        lassign [channel_location $load] x y
        set found ""
        foreach box $boxes {
            if {[inside_channel $x $y $box]} {
                set found $box
            }
        }
        if {$found eq "" || ($home ne "" && $found ne $home)} {
            return 0
        }
        set home $found
    }
    set parent_net [[$inst findITerm A] getNet]
    if {$parent_net eq "NULL"} {
        return 0
    }
    set parent ""
    foreach iterm [$parent_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent $iterm
        }
    }
    if {$parent eq ""} {
        return 0
    }
    lassign [[$parent getInst] getLocation] parent_x parent_y
    lassign [centre $loads] centre_x centre_y
    lassign $home x0 y0 x1 y1
    set end_y [expr {round(($y0 + $y1) / 2.0)}]
    set best ""
    foreach end_x [list [expr {$x0 - $gap - [[$inst getMaster] getWidth]}] [expr {$x1 + $gap}]] {
        set length [expr {abs($parent_x - $end_x) + abs($parent_y - $end_y) + abs($centre_x - $end_x) + abs($centre_y - $end_y)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $end_x]
        }
    }
    $inst setLocation [expr {round([lindex $best 1])}] $end_y
    return 1
}

# The net that drives a leaf buffer. Channel leaves hang on it beside the
# leaf that they replace, where it has room within the fanout limit, so that
# channel registers sit no deeper in the tree than the registers outside.
proc channel_parent {driver} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return ""
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
        return ""
    }
    return $input
}

# whether a net can take COUNT more loads within the fanout limit
proc channel_room {net count} {
    if {$net eq ""} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return [expr {$loads + $count <= 8}]
}

set channel_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        lappend channel_nets $net
    }
}

set channel_cluster_count 0
set channel_end_count 0
set channel_moved_count 0
foreach net $channel_nets {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set net_tag [regsub -all {[^A-Za-z0-9]} [$net getName] _]
    set moved [channel_leaf_to_end $net $driver $boxes $gap]
    if {$moved} {
        incr channel_moved_count
        lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set box_index 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[inside_channel $driver_x $driver_y $box]} {
            incr box_index
            continue
        }
        set middle [expr {($x0 + $x1) / 2.0}]
        set sides [dict create west {} east {}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]
                || [string match *lgcp* [[$inst getMaster] getName]]} {
                continue
            }
            lassign [$inst getLocation] x y
            if {![inside_channel $x $y $box]} {
                continue
            }
            dict lappend sides [expr {$x < $middle ? "west" : "east"}] $iterm
        }
        dict for {side loads} $sides {
            if {[llength $loads] == 0} {
                continue
            }
            set tag "${net_tag}_${box_index}_${side}"
            set clusters [channel_split $loads $channel_fanout $span]
            lassign [centre $loads] centre_x centre_y
            set source $net
            set parent [channel_parent $driver]
            set end_x [expr {$side eq "west" ? $x0 - $gap - [$::channel_buffer_master getWidth] : $x1 + $gap}]
            set end_y [expr {($y0 + $y1) / 2.0}]
            if {!$moved && abs($centre_x - $driver_x) + abs($centre_y - $driver_y) > $repeat
                && abs($end_x - $driver_x) + abs($end_y - $driver_y) > $near} {
                # one buffer at the nearer channel end drives this half
                set end_input [channel_buffer "${tag}_end" [expr {[channel_room $parent 1] ? $parent : $net}] {} $end_x $end_y]
                set source [[[$end_input getInst] findITerm X] getNet]
                incr channel_end_count
            }
            if {$source eq $net && [llength $clusters] == 1
                && abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $near} {
                # the driver is close enough to drive them itself
                continue
            }
            if {$source eq $net && [channel_room $parent [llength $clusters]]} {
                set source $parent
            }
            set index 0
            foreach cluster $clusters {
                lassign [centre $cluster] x y
                channel_buffer "${tag}_$index" $source $cluster $x $y
                incr index
                incr channel_cluster_count
            }
        }
        incr box_index
    }
}

# leaf buffers left without loads
set channel_removed_count 0
foreach net $channel_nets {
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr channel_removed_count
}
puts "clock channels: $channel_moved_count leaf buffers moved to channel ends, $channel_cluster_count buffers for registers inside the channels, $channel_end_count at channel ends, $channel_removed_count emptied leaf buffers removed"
if {$channel_cluster_count > 0} {
    global_connect
}
