# latest rising arrival at a pin at the slow corner
proc rise_arrival {pin} {
    sta::worst_slack_cmd max
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow } [$path tag]]} {
            continue
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
