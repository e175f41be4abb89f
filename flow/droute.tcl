# Detailed routing of dmc
source [file join [file dirname [info script]] setup.tcl]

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
# changed nets are routed again.
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas $diode_master -iterations 5 -ratio_margin 20
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $flow_out/droute_drc_antenna.rpt -droute_end_iter $droute_iterations -verbose 1
    check_antennas
}
global_connect

save_stage droute
