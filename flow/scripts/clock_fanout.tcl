# clock nets over the fanout limit
# Where a gated clock's sinks lie close together, the tree builder leaves out
# the inner levels of its H-tree, and the root buffer drives every leaf
# buffer (32 in run10, against the library's fanout limit of 8). Such a net
# gets one more level here: its loads are split by position into groups of
# at most eight, each behind a buffer at the group's center.
set clock_fanout_limit 8
set clock_split_master [[ord::get_db] findMaster sg13g2_buf_4]

proc split_by_position {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
    set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list compare_location $axis] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_position [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_position [lrange $sorted $half end] $limit]]
}

proc compare_location {axis first second} {
    set a [lindex [[$first getInst] getLocation] $axis]
    set b [lindex [[$second getInst] getLocation] $axis]
    return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}

set block [ord::get_db_block]
set split_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] <= $clock_fanout_limit} {
        continue
    }
    set group_index 0
    foreach group [split_by_position $loads $clock_fanout_limit] {
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign [[$load getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set suffix "[regsub -all {[^A-Za-z0-9]} [$net getName] _]_$group_index"
        set buffer [odb::dbInst_create $block $clock_split_master "clkbuf_split_$suffix"]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set group_net [odb::dbNet_create $block "clknet_split_$suffix"]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $group_net
        foreach load $group {
            $load disconnect
            $load connect $group_net
        }
        incr group_index
    }
    puts "clock fanout: [$net getName] drove [llength $loads] loads, now $group_index buffers"
    incr split_count
}
if {$split_count > 0} {
    global_connect
}
