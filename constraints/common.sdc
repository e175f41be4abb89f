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

# Each domain also takes the other's reset pin into a catcher, a flop that the pin clears, ahead of
# a two-flop synchronizer on its own root. The pin's path to the catcher is bounded well below the
# shortest root period, so that the first stage holds the reset by the second root edge after the
# pin falls. The timer does not follow the clear on to the first stage, which is the catcher's only
# load.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_mem_n] -to [get_pins u_mem_reset_core.caught_n/RESET_B]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_core_reset_mem.caught_n/RESET_B]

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
# Gray pointer or of the link state can never arrive more than one step apart. Hold is cut where
# the launching and capturing clocks differ in the mode, because the first stage of a synchronizer
# may go metastable anyway. Where both ends run from one clock, as the two roots do in safe mode,
# hold is timed like any path of that clock, except where noted below.

# Gray pointers of the command FIFO and of the buffer slots
# In shift the two roots share clk_scan too, but scan_en holds every scan register on SCD, so a
# first stage captures nothing from D there, and the cut stays.
set gray_pointers [get_pins {u_cmd_fifo.*_sync.first_stage*/D u_wbuf.*.done_sync.first_stage*/D u_rbuf.*.fill_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $gray_pointers
if {$dmc_mode eq "flow"} {
    # The flow times the fast sources only, so safe mode's hold is kept here by a floor on the
    # data delay. It covers the spread between the two trees in safe mode (0.20 ns at the fast
    # corner, 0.27 ns at the slow one in r14) with the hold time and uncertainty. In r14, with
    # the cut, one link state bit missed hold in safe mode by 0.013 ns.
    set_min_delay 0.4 -ignore_clock_latency -to $gray_pointers
} elseif {$core_clock ne $memory_clock || $dmc_mode eq "shift"} {
    # Roots on different clocks, or scan registers held on SCD
    set_false_path -hold -to $gray_pointers
}

# Link state, two bits each way, decoded one bit at a time
# Cut in the same modes as the Gray pointers, for the same reasons.
set link_states [get_pins {u_core_link.peer_sync.first_stage*/D u_mem_link.peer_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to $link_states
if {$dmc_mode eq "flow"} {
    # Safe mode's hold, as for the Gray pointers
    set_min_delay 0.4 -ignore_clock_latency -to $link_states
} elseif {$core_clock ne $memory_clock || $dmc_mode eq "shift"} {
    # Roots on different clocks, or scan registers held on SCD
    set_false_path -hold -to $link_states
}

# Root mux request and enables
# Each side's enable chain samples the root's request and the other side's gate latch, and the
# root samples both enables back as the mux status. The safe chain runs on clk_safe, so it is
# asynchronous to the root except in safe mode, where hold into it is timed.
set fast_chains [get_pins {u_*_clock.fast_chain.first_stage/D}]
set safe_chains [get_pins {u_*_clock.safe_chain.first_stage/D}]
set mux_status [get_pins {u_*_clock.status_sync.first_stage*/D}]
set_max_delay 5.0 -ignore_clock_latency -to [concat $fast_chains $safe_chains $mux_status]
# Hold into the safe chain is cut only from a root on another clock.
set_false_path -hold -from [get_clocks {clk_core_src clk_mem_src clk_scan}] -to $safe_chains

# The fast chain and the status synchronizer keep their hold cut in every mode, inside one clock
# too. At full rate the root and the fast chain both run from the fast source, and in safe mode the
# root and the safe chain from clk_safe. The chains sit on the source pins and the root registers
# at the end of the tree, so the two ends are clocked up to 0.7 ns apart at the fast corner, and
# hold would miss by up to that much (r09: 0.17 ns into the core fast chain at full rate, 0.68 ns
# into the status synchronizer in safe mode). A first stage then takes a new request or enable
# one edge early, which is also what a metastable first stage may do. The request and each enable
# hold a new value for at least two edges of the sampling clock, so the early sample is the value
# of the next edge, and the switch state machine waits 32 root clocks after the status matches.
# The testbench assertions of the crossings check that they hold so.
set_false_path -hold -to $fast_chains
set_false_path -hold -to $mux_status

# The clear of the fast gate latch comes from a synchronizer on clk_safe, and the latch opens on
# its fast source pin, so the two are asynchronous in every mode. The clear acts only once the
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
