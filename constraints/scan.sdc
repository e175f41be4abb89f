# Scan ports of dmc
# Chains 0 to 5 run in the core domain and chains 6 and 7 in the memory domain. Each scan pin is
# timed against its domain's clock in the mode, at 40% of that clock's period. scan_en and
# test_mode are static within a mode and take the scan clock's budget.
set scan_periods {clk_core_src 7.1429 clk_mem_src 10.0 clk_safe 20.0 clk_scan 40.0}

proc scan_budget {clock} {
    return [expr {0.4 * [dict get $::scan_periods $clock]}]
}

foreach index {0 1 2 3 4 5 6 7} {
    set clock [expr {$index < 6 ? $core_clock : $memory_clock}]
    set scan_in [get_ports "scan_in\[$index\]"]
    set scan_out [get_ports "scan_out\[$index\]"]
    set_input_delay {*}[reference_of $clock] -max [scan_budget $clock] $scan_in
    set_input_delay {*}[reference_of $clock] -min 0.0 $scan_in
    set_output_delay {*}[reference_of $clock] -max [scan_budget $clock] $scan_out
    set_output_delay {*}[reference_of $clock] -min 0.0 $scan_out
}

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[reference_of clk_scan] -max [scan_budget clk_scan] $test_controls
set_input_delay {*}[reference_of clk_scan] -min 0.0 $test_controls
