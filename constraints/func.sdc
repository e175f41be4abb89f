# dmc at full rate: core root on clk_core_src, memory root on clk_mem_src
set dmc_mode func

# Clocks
create_clock -name clk_core_src -period 7.1429 [get_ports clk_core_src]
create_clock -name clk_mem_src -period 10.0 [get_ports clk_mem_src]
create_clock -name clk_safe -period 20.0 [get_ports clk_safe]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core_src]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem_src]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_safe clk_scan}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Root muxes
# Both muxes rest on their fast sources: the fast gate latch is held open and the safe gate latch
# closed, so only clk_core_src and clk_mem_src reach the roots.
set_case_analysis 1 [get_pins {u_core_clock.fast_gate.enable_latch/Q}]
set_case_analysis 0 [get_pins {u_core_clock.safe_gate.enable_latch/Q}]
set_case_analysis 1 [get_pins {u_mem_clock.fast_gate.enable_latch/Q}]
set_case_analysis 0 [get_pins {u_mem_clock.safe_gate.enable_latch/Q}]

# OpenSTA's clock network ignores constants, so check_setup would still see clk_safe and clk_scan
# on every register. The arcs that the constants block are disabled to match.
set_disable_timing -from A -to X [get_cells {u_core_clock.safe_gate.clock_and u_mem_clock.safe_gate.clock_and}]
set_disable_timing -from A1 -to X [get_cells {u_core_clock.root_mux u_mem_clock.root_mux}]

# Test controls
# Functional mode: the root muxes pass the gated sources and the registers take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Interfaces
set core_clock clk_core_src
set memory_clock clk_mem_src
set request_delay 2.9
set phy_delay 5.0
source [file join [file dirname [info script]] common.sdc]
