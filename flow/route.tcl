# Global route of dmc after repair, and fill
# The repaired design is routed afresh in a session of its own: a second full route in the session
# of the first found no guides for some nets (GRT-0076), and the first router's incremental mode
# cannot take up the second router's guides.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

load_stage groute
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
route_setup
pin_access

route_all route
report_slack route
check_antennas

# Fill and decap
# Placed ahead of detailed routing, which then routes around them. Antennas are repaired on the
# detailed routes, where the diodes take the place of fill.
filler_placement $fill_masters
check_placement -verbose
global_connect

report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage route
