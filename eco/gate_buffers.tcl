# Buffers beside clock gates that drive long wires
#
# The library has one clock gate with a test enable, sg13g2_slgcp_1, of the
# smallest drive. The tree builder puts the root buffer of each gated tree at
# the centre of its registers, and the gates of lanes 4 to 7 stood 341 to
# 418 um from those buffers in run16 (pin to pin). The gate then drove that wire
# alone, at 839 ps of slew into clkbuf_0_g_lane[5].u_lane.high_clk, and lane 5's
# registers came 1.0 ns after the earliest of the block (run16's base at the
# slow corner: 2.117 to 3.132 ns, against a spread of at most 0.8 ns). Each gate
# whose output reaches a load farther than gate_buffer_distance gets a
# non-inverting buffer beside it that drives the wire in its place. The
# procedure returns the number of buffers.

set gate_buffer_distance 150.0

proc gate_buffers {buffer_cell} {
    global gate_buffer_distance
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm GCLK]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        lassign [$output getAvgXY] ok x y
        if {!$ok} {
            error "gate_buffers: [$inst getName]/GCLK has no shape"
        }
        set far 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok2 lx ly
            set far [expr {max($far, double(abs($lx - $x) + abs($ly - $y)) / $dbu)}]
        }
        if {$far <= $gate_buffer_distance} {
            continue
        }
        set found [get_nets -quiet [$net getName]]
        if {[llength $found] != 1} {
            error "gate_buffers: net [$net getName] not found by the timer"
        }
        insert_buffer -buffer_cell $buffer_cell -net $found \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name gate_buffer_
        incr added
        puts [format "gate_buffers: %s drove a load %.0f um away" [$inst getName] $far]
    }
    return $added
}
