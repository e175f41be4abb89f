# Placed timing of dmc in one mode: setup at the slow corner, hold at the fast one
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
load_stage detail
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
estimate_parasitics -placement

utl::teeStringBegin
read_sdc $project_dir/constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA} $sdc_log]} {
    error "timing: the $mode constraints do not read cleanly"
}

set report [open $flow_out/timing_$mode.rpt w]
puts $report "dmc placed timing, mode $mode (estimated parasitics, ideal clocks)"
puts $report [format "%-14s %10s %10s %8s %10s" group setup_wns setup_tns failing hold_wns]

# Worst and total slack by path group: the capture clocks, then recovery and the bounded crossings
report_checks -group_path_count 1 > /dev/null
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
        continue
    }
    set failing [find_timing_paths -path_delay max -path_group [list $group] -corner slow \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set tns 0.0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    # A path object lives only until the next search, so each slack is read at once.
    set worst [find_timing_paths -path_delay max -path_group [list $group] -corner slow -group_path_count 1]
    set setup_text [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "-"}]
    set hold [find_timing_paths -path_delay min -path_group [list $group] -corner fast -group_path_count 1]
    set hold_text [expr {[llength $hold] ? [format %.3f [get_property [lindex $hold 0] slack]] : "-"}]
    puts $report [format "%-14s %10s %10.3f %8d %10s" $group $setup_text $tns [llength $failing] $hold_text]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $flow_out/timing_${mode}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > $flow_out/timing_${mode}_hold.rpt
check_setup -verbose > $flow_out/timing_${mode}_check.rpt

# Insertion delay in the rate modes
if {$mode in {func safe}} {
    source $flow_dir/clock.tcl
}
