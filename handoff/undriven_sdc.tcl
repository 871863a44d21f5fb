lassign $argv source target
set file [open $source]
set lines [split [read $file] \n]
close $file

# drop every set_driving_cell command, continuation lines included
set kept {}
set removed 0
set continued 0
foreach line $lines {
    if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
        if {!$continued} { incr removed }
        set continued [regexp {\\$} $line]
        continue
    }
    lappend kept $line
}

# A driving cell set any other way would still reach the model, so a mention
# that survives the removal, or no removal at all, means the SDC has changed.
if {$removed == 0} {
    puts stderr "$source: no set_driving_cell line found"
    exit 1
}
if {[string match *set_driving_cell* [join $kept \n]]} {
    puts stderr "$source: set_driving_cell remains after the removal"
    exit 1
}

set file [open $target w]
puts -nonewline $file [join $kept \n]
close $file
puts "$source: set_driving_cell commands removed: $removed"
