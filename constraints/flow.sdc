# Flow constraints of dmc: full rate, with test_mode and scan_en left free
# Placement and repair read this file instead of func.sdc. With the scan enable free, its net is
# buffered and the shift paths are timed and repaired alongside the functional ones.
set dmc_mode flow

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
# The gate latches are held as in func, and the clock network is cut to match.
set_case_analysis 1 [get_pins {u_core_clock.fast_gate.enable_latch/Q}]
set_case_analysis 0 [get_pins {u_core_clock.safe_gate.enable_latch/Q}]
set_case_analysis 1 [get_pins {u_mem_clock.fast_gate.enable_latch/Q}]
set_case_analysis 0 [get_pins {u_mem_clock.safe_gate.enable_latch/Q}]
set_disable_timing -from A -to X [get_cells {u_core_clock.safe_gate.clock_and u_mem_clock.safe_gate.clock_and}]

# clk_scan and the fast sources share the roots through the test muxes, never at once.
set_clock_groups -physically_exclusive -group {clk_scan} -group {clk_core_src clk_mem_src}

# Interfaces
set core_clock clk_core_src
set memory_clock clk_mem_src
set request_delay 2.9
set phy_delay 5.0
source [file join [file dirname [info script]] common.sdc]

# PHY output hold for shift
# In shift every register runs on clk_scan, and the port budgets count from the register nearest
# the mean arrival of them all, a core register. The memory registers that drive the PHY outputs
# arrive about 0.3 ns earlier, so their output hold in shift was short by up to 0.09 ns (runs
# r08). The flow repairs hold on these outputs with that much more, so that the one repair serves
# both modes. This file is read by the flow only; the mode files keep the budget of the
# specification.
set_output_delay {*}[reference_of $memory_clock] -min -0.35 $phy_outputs

# Edge rate for repair
# The kit's Liberty allows edges of 2.5 ns, and the repairs let gates of drive 1 drive 0.1 pF or
# more with edges of 1 to 2.3 ns on routed estimates. Extracted, the same nets carry about half as
# much capacitance again, and their edges of 1.4 to 3.6 ns cost up to 2.9 ns of setup (runs r09).
# The flow repairs every edge to 1.0 ns, about a seventh of the core period.
set_max_transition 1.0 [current_design]
