# Trial clock tree of the placed dmc, for an estimate of the insertion delay
# timing.tcl sources this in the rate modes once the ideal-clock report is written. The tree lives
# in that session only and is never saved, so the figures are estimates on placement parasitics.

set domain_registers [register_domains sg13g2_sdfrbp_*]
set root_muxes {core u_core_clock.root_mux memory u_mem_clock.root_mux}

# Tree
# The kit's fanout limit of eight binds clock nets too, so leaves cluster eight sinks at most.
clock_tree_synthesis -buf_list {sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 400
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion from the clock pin through the root mux to each domain register, slow corner
set latencies [::clock_arrival::latencies]
set report [open $flow_out/insertion_$mode.rpt w]
puts $report "dmc estimated insertion delay, mode $mode, trial tree on placement parasitics, slow corner (ns)"
puts $report [format "%-8s %-14s %7s %7s %7s %7s %7s %7s" domain clock registers to_mux min mean max skew]
foreach domain {core memory} clock [list $core_clock $memory_clock] {
    # Names are compared without the escapes that odb keeps and the timer drops.
    set by_name {}
    dict for {register corners} [dict get $latencies $clock] {
        dict set by_name [string map {\\ {}} [get_full_name [$register instance]]] [dict get $corners slow]
    }
    set values {}
    foreach inst [dict get $domain_registers $domain] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $by_name $name]} {
            lappend values [expr {[dict get $by_name $name] * 1e9}]
        }
    }
    set mux_out [lindex [[get_pins [dict get $root_muxes $domain]/X] vertices] 0]
    set to_mux [expr {[dict get [::clock_arrival::at_vertex $mux_out rise] $clock slow] * 1e9}]
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-8s %-14s %7d %7.3f %7.3f %7.3f %7.3f %7.3f" $domain $clock [llength $values] \
        $to_mux [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $report
