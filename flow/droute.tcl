# Detailed routing of dmc
source [file join [file dirname [info script]] setup.tcl]

load_stage route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $flow_out/droute_drc.rpt -verbose 1

# Antennas the router left
# A diode needs a place in the rows, so fill around each violator is taken out first, and the
# changed nets are routed again.
if {[check_antennas] > 0} {
    remove_fillers
    repair_antennas $diode_master -iterations 5 -ratio_margin 20
    filler_placement $fill_masters
    global_connect
    detailed_route -output_drc $flow_out/droute_drc_antenna.rpt -verbose 1
    check_antennas
}
global_connect

save_stage droute
