# Global routing procedures of dmc, shared by the routing stages

# The second global router routes the design in seconds, where the first did not converge over the
# turned SRAMs (runs r05). The whole design is routed in one go, and the overflow it leaves is
# reported for the detailed router to settle.
proc route_setup {} {
    global signal_layers clock_layers route_adjustments
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc route_all {name} {
    global flow_out
    global_route -use_cugr -allow_congestion -congestion_report_file $flow_out/congestion_$name.rpt -verbose
}

proc report_slack {name} {
    estimate_parasitics -global_routing
    puts [format "route: %s, setup %.3f ns, hold %.3f ns" $name \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
