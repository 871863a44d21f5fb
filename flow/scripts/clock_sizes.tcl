# clock buffer sizes by load
# The tree builder characterizes one buffer and the scripts before this one
# place their own buffers at the smallest size. Each clock buffer is given
# here the smallest size that drives its load with at most 120 ps of slew at
# the slow corner, from sg13g2_buf_4 for a leaf and from sg13g2_buf_8 for a
# buffer that drives buffers, working from the registers up to the root so
# that a buffer's load is known when it is sized. The load is the net's pin
# capacitance and its wire capacitance on placement estimates, taken before
# any change, because the timer drops a net's estimate once a cell on it is
# replaced. The limits follow the worse of the rising and falling output slew
# in the slow-corner tables at 150 ps input slew.
# The SRAM clock taps and the balancing buffers keep the sizes that set their
# delays.
set ::clock_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_size_limits {0.060 0.128 1e9}

# Extraction gave a branch net 1.36 times its estimated wire at the median and
# 1.65 times at the 90th percentile (run18, against 1.13 and 1.34 on leaves),
# since branches run round the SRAM columns, so a branch's wire counts 1.7 times.
set ::clock_branch_wire 1.7

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            return $candidate
        }
    }
    return ""
}

# a capacitance that report_net gives for the net that a buffer drives, in pF
proc clock_net_capacitance {cell kind} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp "$kind capacitance: (\[0-9.\]+)" $report -> capacitance]} {
        utl::error FLW 930 "no [string tolower $kind] capacitance for [get_full_name $net]"
    }
    return $capacitance
}

# a leaf drives registers, gates or macros, and no clock buffer
proc clock_leaf {cell} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::clock_sizes} {
            return 0
        }
    }
    return 1
}

# clock buffers with their depth from the root
set depths [dict create]
foreach size $::clock_sizes {
    foreach cell [get_cells -quiet -filter "ref_name == $size"] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sram_clock_* [$inst getName]] || [string match clkbuf_balance_* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
            continue
        }
        set depth 0
        set driver [clock_driver [$inst findITerm A]]
        while {$driver ne "" && $depth < 64} {
            incr depth
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set driver [clock_driver $input]
        }
        dict lappend depths $depth $cell
    }
}

set wire [dict create]
foreach depth [dict keys $depths] {
    foreach cell [dict get $depths $depth] {
        dict set wire [get_full_name $cell] [clock_net_capacitance $cell Wire]
    }
}

set resized [dict create]
foreach depth [lsort -integer -decreasing [dict keys $depths]] {
    foreach cell [dict get $depths $depth] {
        set chosen ""
        set sizes $::clock_sizes
        if {![clock_leaf $cell]} {
            set sizes [lrange $::clock_sizes 1 end]
        }
        set load [expr {[dict get $wire [get_full_name $cell]] * ([clock_leaf $cell] ? 1.0 : $::clock_branch_wire) \
            + [clock_net_capacitance $cell Pin]}]
        set chosen [lindex $sizes end]
        foreach size $sizes {
            if {$load <= [lindex $::clock_size_limits [lsearch $::clock_sizes $size]]} {
                set chosen $size
                break
            }
        }
        if {[get_property $cell ref_name] ne $chosen} {
            replace_cell $cell $chosen
        }
        dict incr resized $chosen
    }
}
puts "clock buffer sizes: $resized"
