# Global routing of dmc, with repair on routed estimates, antenna diodes and fill
source [file join [file dirname [info script]] setup.tcl]

load_stage cts
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]

# Global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# The SRAM grid's via stacks leave almost no Metal5 across the SRAM columns, so the first full
# pass accepts the overflow that remains after 30 iterations and reports it, to reach detailed
# routing and the whole sign-off run.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $flow_out/route_congestion.rpt -verbose

# Repair on routed estimates
# Setup reads worse here than with extracted parasitics, so only what fails at the constraints is
# repaired, and hold keeps its margin.
estimate_parasitics -global_routing
set_placement_padding -global -left 1 -right 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_out/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $flow_out/route_congestion_timing.rpt

# Antennas
repair_antennas $diode_master -iterations 5 -ratio_margin 20
check_antennas

# Fill
# Fill cells only. The kit's decap cells are left out, and fill placed before detailed routing
# routes clean.
filler_placement $fill_masters
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage route
