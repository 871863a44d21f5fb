# buffers at the scan input ports
# The stock port buffering skips inputs that are held by case analysis, and
# the scan inputs are held in the functional mode, so in run12 six scan_in
# ports met their first scan flop without a buffer. Each scan port that
# drives anything other than one buffer gets a buffer beside its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_2 -location [list $x $y] \
        -buffer_name "scan_port_buffer_$name" -net_name "scan_port_net_$name"
    incr scan_port_buffers
}
puts "scan ports: $scan_port_buffers input buffers inserted"
