read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge of each signal pin from the side of the outline that it touches
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "[$bterm getName] has [llength $bpins] pin shapes where one is expected"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == [$die xMin]} {
        set edge west
        set position $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position $y
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
    } else {
        error "[$bterm getName] is not on the outline"
    }
    lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
        [format %.3f [expr {double($x) / $units}]] [format %.3f [expr {double($y) / $units}]] \
        [[$box getTechLayer] getName]]
}

# west and east pins run from south to north, north and south pins from west to east
set file [open $::env(HANDOFF_OUTPUT) w]
puts $file "pin,direction,edge,x_um,y_um,layer"
foreach edge {west north east south} {
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge position name direction x y layer
        puts $file [join [list $name $direction $edge $x $y $layer] ,]
    }
}
close $file
puts "[llength $rows] signal pins written"
