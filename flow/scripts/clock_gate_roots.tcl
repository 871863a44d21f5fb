# clock gates beside the roots of their own trees
# Where a gate's registers straddle an SRAM column, the tree builder puts the
# root buffer of the gate's tree on the far side of the macro from the gate:
# in run13 g_lane[0]'s sum_high gate drove its root 264 um away across
# u_bank3, with 1.6 ns of slew, and its registers came 1.23 ns after the mean.
# Once the tree is built, each gate moves beside the buffers that it drives.
set block [ord::get_db_block]
set clock_gate_root_moves 0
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
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set count 0
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    set x [expr {round($sum_x / $count) - [[$inst getMaster] getWidth]}]
    set y [expr {round($sum_y / $count)}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    incr clock_gate_root_moves
    puts [format "clock gate: %s beside its %d root buffers, moved %.0f um" [$inst getName] $count \
        [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "clock gates: $clock_gate_root_moves moved beside their root buffers"
