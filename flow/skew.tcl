# Earlier clocks for registers that launch the last setup misses, on the routed database
# A register that starts a failing path, has setup slack to spare at its own input and hold to
# spare at its output is taken off its leaf buffer and put on the branch net that feeds that
# buffer, so its clock comes one leaf buffer earlier. The branch net must stay within the kit's
# fanout limit of eight. In r23 the command FIFO's full flag came 0.11 ns after the core mean and
# launched the three misses of -0.048 ns; a trial of this change read +0.029 ns.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

load_stage eco
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
route_setup

# Parasitics of the ECO round, each corner with the sign-off's capacitance scale
foreach corner {slow fast} {
    read_spef -corner $corner $flow_out/eco_after_$corner.spef
}
set block [ord::get_db_block]

# Guides, as in the ECO round
# Guides of a net as a sorted list of layer, via layer and box
proc net_guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $guides]
}

proc net_guides {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set found [$net getName] [net_guide_list $net]
        }
    }
    return $found
}

proc set_net_guides {net guides} {
    set tech [ord::get_db_tech]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
        lassign $guide layer via x0 y0 x1 y1
        set layer [$tech findLayer $layer]
        set via [expr {$via eq "" ? $layer : [$tech findLayer $via]}]
        odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

proc vertex_arrival {pin} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core_src slow] * 1e9}]
}

# Candidates
set moves {}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < 0.0} {
    ::clock_arrival::latencies
    # Startpoints are read before anything else asks the timer, which frees its path objects.
    set starts {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set start [get_property $path startpoint]
        if {[$start is_top_level_port]} {
            continue
        }
        lappend starts [get_full_name [$start instance]]
    }
    foreach name [lsort -unique $starts] {
        set flop [$block findInst [string map {\\ {}} $name]]
        if {$flop eq "NULL" || [set clock_pin [$flop findITerm CLK]] eq "NULL" || [$flop findITerm D] eq "NULL"} {
            continue
        }
        set leaf [$clock_pin getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {![string match clkbuf_* [$buffer getName]]} {
            continue
        }
        set branch [[$buffer findITerm A] getNet]
        set loads 0
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set gain [expr {[vertex_arrival [$buffer getName]/X] - [vertex_arrival [$buffer getName]/A]}]
        set setup_in [get_property [get_pins $name/D] slack_max]
        set hold_out [get_property [get_pins $name/Q] slack_min]
        puts [format "skew: %s on %s, leaf buffer %.3f ns, setup at D %.3f ns, hold at Q %.3f ns, branch loads %d" \
            $name [$leaf getName] $gain $setup_in $hold_out $loads]
        if {$loads < 8 && $setup_in > $gain + 0.1 && $hold_out > $gain} {
            dict set moves $name [list $clock_pin $leaf $branch]
        }
    }
}
puts [format "skew: setup %.3f ns, %d registers take an earlier clock" $setup_slack [dict size $moves]]

# Moves and routing
# As in the ECO round, the global router follows the change, and the guides that it rewrites for
# untouched nets are put back before detailed routing.
if {[dict size $moves]} {
    set guides_before [net_guides $block]
    write_guides $flow_out/skew.guide
    read_guides $flow_out/skew.guide
    global_route -start_incremental
    set changed {}
    dict for {name move} $moves {
        lassign $move clock_pin leaf branch
        $clock_pin disconnect
        $clock_pin connect $branch
        lappend changed [$leaf getName] [$branch getName]
    }
    foreach name [lsort -unique $changed] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -verbose
    set restored 0
    dict for {name guides} $guides_before {
        set net [$block findNet $name]
        if {$name ni $changed && $net ne "NULL" && [net_guide_list $net] ne $guides} {
            set_net_guides $net $guides
            incr restored
        }
    }
    puts "skew: $restored untouched nets given back their guides"
    set_thread_count 12
    detailed_route -output_drc $flow_out/skew_drc.rpt -droute_end_iter 30 -verbose 1
    set violations [llength [regexp -all -inline {violation type} [read [set file [open $flow_out/skew_drc.rpt]]]]]
    close $file
    puts "skew: detailed routing ends with $violations violations"
}
save_stage skew
