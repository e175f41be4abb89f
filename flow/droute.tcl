# Detailed routing of dmc
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/antenna_lib.tcl

load_stage route
# Detailed routing takes most of the run, so it gets twelve of the machine's fifteen cores, and the
# count stays pinned so that a run repeats exactly.
set_thread_count 12
set droute_iterations 8
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The router's later iterations settle a few violations each in ten minutes or more (runs r08):
# eight iterations bound the run, and what is left is reported and repaired by the ECO stage or
# stands as an open item.
detailed_route -output_drc $flow_out/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1

# Antennas the router left
# A diode needs a place in the rows, so fill around each violator is taken out first, and the
# changed nets are routed again. Gates just under the kit's ratio get a diode as well, because
# the kit's deck measures the drawn shapes and has flagged such nets (runs r15 and r17).
set antenna_violations [check_antennas]
set strict_gates [strict_antenna_gates $flow_out/droute_antenna_strict.rpt]
puts "droute: $antenna_violations antenna violations, [llength $strict_gates] gates over $strict_antenna_ratio"
if {$antenna_violations > 0 || [llength $strict_gates] > 0} {
    remove_fillers
    repair_strict_antennas
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $flow_out/droute_drc_antenna.rpt -droute_end_iter $droute_iterations -verbose 1
    check_antennas
    set strict_gates [strict_antenna_gates $flow_out/droute_antenna_strict_after.rpt]
    puts "droute: [llength $strict_gates] gates over $strict_antenna_ratio after the repair"
}
global_connect

save_stage droute
