# Global route of a saved stage with other layer adjustments, to judge them before a run.
# Nothing is saved. make groute-trial TRIAL_STAGE=cts TRIAL_ADJUSTMENTS="Metal2 0.65 ..."
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
set_thread_count 4

load_stage $::env(TRIAL_STAGE)
set route_adjustments $::env(TRIAL_ADJUSTMENTS)
route_setup
pin_access
global_route -use_cugr -allow_congestion -verbose

# Grid step, to place the bottleneck that the router prints as (layer, x, y) in gcells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "groute_trial: no global routing grid"
}
puts [format "groute_trial: %s, gcell %.2f x %.2f um" $route_adjustments \
    [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}] \
    [expr {([lindex $grid_y 1] - [lindex $grid_y 0]) / double($dbu)}]]
