# Clock trees of dmc, one per domain below its root mux, then setup and hold repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]

load_stage detail
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
read_sdc $project_dir/constraints/flow.sdc
set_dont_use [get_lib_cells $repair_dont_use]

# Root cells
# The kit's smallest mux, OR and AND cells put about 1.1 ns between the clock pins and the root
# net at the slow corner, most of it in slow edges on the mux output. Each root path takes the
# next drive strength. The wider cells no longer fit the row that placement fixed, so each row is
# packed again from its west end, two sites apart, and stays fixed. The legalizer then moves the
# cells that the row now covers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach domain {u_core_clock u_mem_clock} {
    replace_cell $domain.root_mux sg13g2_mux2_2
    replace_cell $domain.root_or sg13g2_or2_2
    foreach side {fast_gate safe_gate} {
        replace_cell $domain.$side.clock_and sg13g2_and2_2
    }
    set row {}
    foreach inst [$block getInsts] {
        if {[string match $domain.* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            lappend row [list [lindex [$inst getLocation] 0] $inst]
        }
    }
    set row [lsort -integer -index 0 $row]
    set x [lindex $row 0 0]
    foreach entry $row {
        set inst [lindex $entry 1]
        $inst setPlacementStatus PLACED
        $inst setLocation $x [lindex [$inst getLocation] 1]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + round(2 * 0.48 * $dbu)}]
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement

# Trees
# The kit's fanout limit of eight binds clock nets, so leaves take eight sinks at most. The root
# buffer sits at the root mux, which the floorplan placed at the centre of its domain.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -repair_clock_nets
report_cts

# Source nets
# The tree builder gives each source pin's net a small tree of its own, rooted at the centre of
# its sinks. For the fast pins that puts two buffers, about 0.26 ns, between the pin and its gate,
# and the clk_safe root came to lie in the spine midway between the muxes, 400 um from either.
# Those buffers are taken out. The fast pins then drive their gates directly, and clk_safe gets a
# trunk placed here: a buffer at each mux for that mux's sinks, and repeaters down the spine.
# insert_buffer numbers the names that it is given, so buffers and nets take different stems, or
# a buffer and its net can end with one name, which a Verilog reader refuses.
# The delay buffers that balance the source-clocked synchronizers stay.
set source_buffers {}
foreach port {clk_core_src clk_mem_src clk_safe} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
                lappend source_buffers [$inst getName]
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
}
if {[llength $source_buffers]} {
    remove_buffers {*}$source_buffers
}

set trunk_x [expr {[lindex [[$block findInst u_core_clock.root_mux] getLocation] 0] / double($dbu) + 22.0}]
set core_y [expr {[lindex [[$block findInst u_core_clock.root_mux] getLocation] 1] / double($dbu)}]
set memory_y [expr {[lindex [[$block findInst u_mem_clock.root_mux] getLocation] 1] / double($dbu)}]
set split_y [expr {($core_y + $memory_y) / 2.0}]
set core_loads {}
set memory_loads {}
# The builder's dummy loads stay on clk_safe: moved with the core loads, one made the core buffer's
# ninth load, over the kit's fanout limit of eight (r11).
foreach pin [get_pins -of_objects [get_nets clk_safe]] {
    if {[get_property $pin direction] ne "input" || [string match clkload* [get_full_name [$pin instance]]]} {
        continue
    }
    set y [lindex [[sta::sta_to_db_inst [$pin instance]] getLocation] 1]
    if {$y / double($dbu) > $split_y} {
        lappend core_loads $pin
    } else {
        lappend memory_loads $pin
    }
}
insert_buffer -net clk_safe -load_pins $core_loads -buffer_cell sg13g2_buf_16 \
    -location [list $trunk_x [expr {$core_y - 7.56}]] -buffer_name clkbuf_safe_core -net_name clk_safe_core
set trunk_net clk_safe
set trunk_step [expr {($core_y - $memory_y) / 3.0}]
foreach index {0 1 2} {
    set y [expr {$core_y - 7.56 - $index * $trunk_step}]
    if {$index == 2} {
        set y [expr {$memory_y + 7.56}]
    }
    insert_buffer -net $trunk_net -load_pins $memory_loads -buffer_cell sg13g2_buf_16 \
        -location [list $trunk_x $y] -buffer_name clkbuf_safe_trunk_$index -net_name clk_safe_trunk_$index
    set trunk_net [get_full_name [get_nets -of_objects [lindex $memory_loads 0]]]
}

# Single-register clusters
# The tree builder gives a cluster of one register no leaf buffer and hangs the register on the
# branch net above it, beside that net's leaf buffers and its few hundred um of wire. Such clock
# pins read 482 ps of slew at the typical corner against 150 ps (r09). Each of these registers
# gets a leaf buffer of its own, of the master of the leaves beside it, so that it also sits at
# the depth of the other registers.
set register_nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict lappend register_nets $net $pin
    }
}
set single_count 0
dict for {net pins} $register_nets {
    set leaf_master ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
            set leaf_master [[[$iterm getInst] getMaster] getName]
        }
    }
    if {$leaf_master eq ""} {
        continue
    }
    foreach pin $pins {
        lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
        insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $leaf_master \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_single_$single_count -net_name clknet_single_$single_count
        incr single_count
    }
}
puts "cts: $single_count registers on branch nets take a leaf buffer of their own"
detailed_placement

# Constraints with the tree
# The port delays count from the mean arrival at the registers once the tree is built.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks ahead of the registers
# The core side's SRAMs give 5.6 ns of clock-to-output at the slow corner, and the tree builder
# balances their clock pins to the registers with a chain of delay buffers. Extracted in r13, the
# pins came 0.21 ns after the latest register and the read data missed setup by 0.47 ns. Chain
# buffers are taken out, the most closely spaced first, for as long as the domain's skew with the
# SRAM pins counted stays within 0.80 ns by this stage's estimate, and then chain buffers are made
# smaller (buf_4, about 0.06 ns each) until it is within 0.70 ns. The extraction read that skew at
# two thirds to four fifths of the estimate (r19 and its rerun from this stage), so the ECO round
# sets the final lead on extracted parasitics, by sizing the chain's buffers alone.
set sram_clock_pins [sram_clock_pins]
set core_registers [core_register_names]
set chain [sram_clock_chain $sram_clock_pins]
set chain_top [[[[lindex $chain 0] findITerm A] getNet] getFirstOutput]
set arrivals [core_clock_arrivals $sram_clock_pins $core_registers]
lassign $arrivals register_earliest register_latest sram_earliest sram_latest
puts [format "cts: SRAM clock pins %.3f to %.3f ns, registers %.3f to %.3f ns, chain of %d" \
    $sram_earliest $sram_latest $register_earliest $register_latest [llength $chain]]
set cut_target 0.80
while {[llength $chain] > 1} {
    set points [list [[$chain_top getInst] getLocation]]
    foreach inst $chain {
        lappend points [$inst getLocation]
    }
    foreach load [[[[lindex $chain end] findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend points [[$load getInst] getLocation]
            break
        }
    }
    set spans {}
    for {set index 0} {$index < [llength $chain]} {incr index} {
        lassign [lindex $points $index] x0 y0
        lassign [lindex $points [expr {$index + 2}]] x1 y1
        lappend spans [list $index [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    set best -1
    foreach entry [lsort -integer -index 1 $spans] {
        set inst [lindex $chain [lindex $entry 0]]
        set delay [chain_buffer_delay $inst]
        set skew_after [expr {max($register_latest, $sram_latest - $delay) - min($register_earliest, $sram_earliest - $delay)}]
        if {$skew_after <= $cut_target} {
            set best [lindex $entry 0]
            break
        }
        puts [format "cts: %s stays, skew with it out would be %.3f ns" [$inst getName] $skew_after]
    }
    if {$best < 0} {
        break
    }
    set name [[lindex $chain $best] getName]
    remove_buffers $name
    set chain [lreplace $chain $best $best]
    estimate_parasitics -placement
    set arrivals [core_clock_arrivals $sram_clock_pins $core_registers]
    lassign $arrivals register_earliest register_latest sram_earliest sram_latest
    puts [format "cts: %s out, SRAM clock pins %.3f to %.3f ns, skew %.3f ns" $name $sram_earliest $sram_latest \
        [core_skew $arrivals]]
}

# A buffer whose size moves a register also clocks registers, and keeps its master.
set skew_target 0.70
foreach inst [lreverse $chain] {
    if {[core_skew $arrivals] <= $skew_target} {
        break
    }
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] sg13g2_buf_4
    estimate_parasitics -placement
    set trial [core_clock_arrivals $sram_clock_pins $core_registers]
    if {abs([lindex $trial 0] - $register_earliest) > 0.001 || abs([lindex $trial 1] - $register_latest) > 0.001} {
        replace_cell [$inst getName] $master
        estimate_parasitics -placement
        continue
    }
    set arrivals $trial
    puts [format "cts: %s made sg13g2_buf_4, SRAM clock pins %.3f to %.3f ns, skew %.3f ns" [$inst getName] \
        [lindex $arrivals 2] [lindex $arrivals 3] [core_skew $arrivals]]
}

# Setup, then hold
repair_timing -setup -setup_margin $setup_margin -verbose
remove_rebuffer_chains
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage cts
