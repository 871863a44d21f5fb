# spare tracks kept back from global routing
# Most overflow lies where nets cross the SRAMs, which have no capacity on
# Metal2 to Metal4, and it grows when the channels and the center have no room
# for the detour. On run9's placement, adjustments of 0.3, 0.2, 0.1 and 0.1 in
# place of 0.55, 0.45, 0.15 and 0.15 took the overflow from 58,318 (still
# rising at the fifteenth of 30 iterations) to 29,614, and to 17,217 without
# the buffers that run7 placed 80 um out from each channel mouth, whose nets
# were themselves routed across the SRAMs. Detailed routing then has less room
# on Metal2 and takes longer.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# incremental routes with overflow
# The stock stage ends each repair with global_route -end_incremental, which
# resets the allowance for overflow and runs 50 congestion iterations, so a
# first route that was allowed to keep overflow stopped there (GRT-0116, run8).
# While GLOBAL_ROUTE_ARGS allow it, the incremental routes of this stage keep
# the allowance, with a few iterations, since they reroute only changed nets.
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS) && [info commands ::stock_global_route] eq ""} {
    rename ::global_route ::stock_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args} {
            lappend args -allow_congestion -congestion_iterations 5
        }
        uplevel 1 [list ::stock_global_route {*}$args]
    }
}
