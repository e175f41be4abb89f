# First global route of dmc, and repair on its routed estimates
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

load_stage cts
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]
route_setup
pin_access

route_all groute_first
report_slack first

# Repair on routed estimates
# Slew, capacitance and fanout are repaired on the routed wires, then setup and hold. Where the
# SRAM columns leave little vertical room the router detours some nets by a millimetre or more, and
# a route without this repair read -3.2 ns at the slow corner (runs r08). With the fitted wire
# values the routed estimates read within 0.05 ns of the extraction (r11), so setup is repaired to
# 0.1 ns beyond the constraints, for the fresh route and the detailed routing that follow.
set_placement_padding -global -left 1 -right 1
repair_design
repair_timing -setup -setup_margin 0.1 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage groute
