# dmc in scan shift: both roots on clk_scan
set dmc_mode shift

# Clocks
create_clock -name clk_core_src -period 7.1429 [get_ports clk_core_src]
create_clock -name clk_mem_src -period 10.0 [get_ports clk_mem_src]
create_clock -name clk_safe -period 20.0 [get_ports clk_safe]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core_src]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem_src]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_safe clk_scan}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# The test muxes after the root muxes select clk_scan, whatever the gate latches hold, and every
# scan register takes SCD. The sources still clock the muxes' own enable chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# OpenSTA's clock network ignores constants, so check_setup would still see the gated sources on
# every register. The root muxes' other input is disabled to match.
set_disable_timing -from A0 -to X [get_cells {u_core_clock.root_mux u_mem_clock.root_mux}]

# Interfaces
# In shift every port is held to the scan ports' budget of 40% of clk_scan.
set core_clock clk_scan
set memory_clock clk_scan
set request_delay 16.0
set phy_delay 16.0
source [file join [file dirname [info script]] common.sdc]
