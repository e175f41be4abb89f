# Derates, drivers, port budgets and crossings of dmc, shared by the mode files
source /opt/signoff/sdc.tcl

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports -filter "direction == output" phy_*]
set_load 0.010 [get_ports -filter "direction == output" {p0_* p1_* p2_* p3_* scan_* safe_active_*}]

# Reference registers
# Port budgets start at the register nearest the mean clock arrival of each domain. Each search
# reads the clock arrival of every register, so each clock is searched once a reading of the file.
array unset ::clock_references
proc reference_of {clock} {
    if {![info exists ::clock_references($clock)]} {
        set ::clock_references($clock) [at_mean_arrival $clock]
    }
    return $::clock_references($clock)
}

# Request ports
set request_inputs [get_ports -filter "direction == input" {p0_* p1_* p2_* p3_*}]
set request_outputs [get_ports -filter "direction == output" {p0_* p1_* p2_* p3_*}]
set_input_delay {*}[reference_of $core_clock] -max $request_delay $request_inputs
set_input_delay {*}[reference_of $core_clock] -min 0.0 $request_inputs
set_output_delay {*}[reference_of $core_clock] -max $request_delay $request_outputs
set_output_delay {*}[reference_of $core_clock] -min 0.0 $request_outputs

# PHY ports
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}[reference_of $memory_clock] -max $phy_delay $phy_inputs
set_input_delay {*}[reference_of $memory_clock] -min 0.0 $phy_inputs
set_output_delay {*}[reference_of $memory_clock] -max $phy_delay $phy_outputs
set_output_delay {*}[reference_of $memory_clock] -min 0.0 $phy_outputs

# Scan ports
source [file join [file dirname [info script]] scan.sdc]

# Asynchronous inputs
# The resets and the clock selects take an input delay of zero on their domain's clock, so that
# the bounds below start at the pin.
set_input_delay -clock $core_clock 0.0 [get_ports {rst_core_n safe_sel_core}]
set_input_delay -clock $memory_clock 0.0 [get_ports {rst_mem_n safe_sel_mem}]

# Resets
# rst_core_n and rst_mem_n assert asynchronously. They reach the reset synchronizers, and in test
# mode every register of their domain through the synchronizer bypass. The bound keeps the reset
# tree within half a safe-mode period, and the tester holds a reset for many scan clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# Clock selects and status
# safe_sel_core and safe_sel_mem come asynchronously from the chip clock controller into a
# two-flop synchronizer on the root. safe_active_core and safe_active_mem go back to it from the
# safe-side enable flop, which runs on clk_safe, and the controller synchronizes them itself.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {safe_sel_core safe_sel_mem}]
set_false_path -hold -from [get_ports {safe_sel_core safe_sel_mem}]
set_max_delay 5.0 -ignore_clock_latency -to [get_ports {safe_active_core safe_active_mem}]
set_false_path -hold -to [get_ports {safe_active_core safe_active_mem}]

# Crossings
# The synchronizer bounds are 5 ns, under the shortest source period of 7.14 ns, so the bits of a
# Gray pointer or of the link state can never arrive more than one step apart. Hold is cut
# because the first stage of a synchronizer may go metastable anyway.
# In safe and shift modes both ends of most of these paths run from one source, so the cuts below
# also remove hold checks inside one clock. They stay in those modes on purpose. A hold miss at a
# first stage only lets it take the new value one edge early, which is one of the outcomes of a
# metastable first stage, and every reader of these bits allows for it. A Gray pointer, a link
# state or a mux enable changes one bit a step, and the data that a pointer step covers was
# written on the edge that moved the pointer, so it is still at least one clock old when the
# second stage passes the step on.

# Gray pointers of the command FIFO and of the buffer slots
set gray_pointers [get_pins {u_cmd_fifo.*_sync.first_stage*/D u_wbuf.*.done_sync.first_stage*/D u_rbuf.*.fill_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $gray_pointers
set_false_path -hold -to $gray_pointers

# Link state, two bits each way, decoded one bit at a time
set link_states [get_pins {u_core_link.peer_sync.first_stage*/D u_mem_link.peer_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $link_states
set_false_path -hold -to $link_states

# Root mux request and enables
# Each side's enable chain samples the root's request and the other side's gate latch, and the
# root samples both enables back as the mux status.
set mux_controls [get_pins {u_*_clock.fast_chain.first_stage/D u_*_clock.safe_chain.first_stage/D u_*_clock.status_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $mux_controls
set_false_path -hold -to $mux_controls

# The clear of the fast gate latch comes from a synchronizer on clk_safe. It acts only once the
# reset has been low for two clk_safe edges, by which time a running fast source has closed the
# latch, so it matters only for a source that has stopped.
set latch_clears [get_pins {u_*_clock.fast_gate.enable_latch/RESET_B}]
set_max_delay 5.0 -ignore_clock_latency -to $latch_clears
set_false_path -hold -to $latch_clears

# Command FIFO words
# The memory side reads a word through a mux on its own read pointer, and only once the
# synchronized write pointer has passed it, so the word has been still for two memory clocks.
# It feeds the issue loop, so it gets one memory period like any memory path. In safe and shift
# modes both roots run from one source, and these paths are timed as they stand.
if {$dmc_mode in {func flow}} {
    set fifo_words [get_cells {u_cmd_fifo.storage*}]
    set_max_delay 10.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_mem_src]
    set_false_path -hold -from $fifo_words -to [get_clocks clk_mem_src]
}
