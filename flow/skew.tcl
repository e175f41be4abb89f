# Earlier clocks for registers that launch the last setup misses, on the routed database
# A register that starts a failing path, has setup slack to spare at its own input and hold to
# spare at its output gets a leaf buffer of its own, hung on a net higher up its branch of the
# tree, so that its clock skips one or more tree buffers. The register stays on a leaf net, as
# the clock script asks, and the net that takes the new buffer stays within the kit's fanout limit
# of eight. In r23 the command FIFO's full flag came 0.11 ns after the core mean and launched the
# three misses of -0.048 ns. Put on the branch net above its leaf buffer, it read +0.029 ns, but
# then sat on a net that drives tree buffers, against the clock script's leaf-net rule. With a
# leaf buffer of its own two levels up (an estimated 0.137 ns earlier), sign-off's slack check on
# r23's ECO database read +0.029 ns again, now bound by other paths into the same mask selects,
# and the clock script found no register on a branch net.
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
# The buffers above the register are walked up from its leaf buffer. A new buffer hung on the
# input net of the k-th of them skips k tree buffers and adds one, and the gain is estimated as the
# arrival at the leaf buffer's input less that at the input of the k-th buffer: the new buffer,
# with one load beside it, is taken to be as slow as the leaf buffer with its eight. The nearest
# net whose gain covers the register's miss and 0.05 ns is taken, within its setup slack at D
# less 0.1 ns and its hold slack at Q less 0.05 ns, or else the highest net within those bounds.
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
        set name [get_full_name [$start instance]]
        set slack [get_property $path slack]
        if {![dict exists $starts $name] || $slack < [dict get $starts $name]} {
            dict set starts $name $slack
        }
    }
    foreach name [lsort [dict keys $starts]] {
        set miss [expr {-[dict get $starts $name]}]
        set flop [$block findInst [string map {\\ {}} $name]]
        if {$flop eq "NULL" || [set clock_pin [$flop findITerm CLK]] eq "NULL" || [$flop findITerm D] eq "NULL"} {
            continue
        }
        set leaf [$clock_pin getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {![string match clkbuf_* [$buffer getName]]} {
            continue
        }
        set setup_in [get_property [get_pins $name/D] slack_max]
        set hold_out [get_property [get_pins $name/Q] slack_min]
        set bound [expr {min($setup_in - 0.1, $hold_out - 0.05)}]
        set leaf_in [vertex_arrival [$buffer getName]/A]
        set chosen {}
        for {set level 1} {$level <= 4} {incr level} {
            set net [[$buffer findITerm A] getNet]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            set gain [expr {$leaf_in - [vertex_arrival [$buffer getName]/A]}]
            puts [format "skew: %s, miss %.3f ns, net %s (%d loads), gain %.3f ns, setup at D %.3f ns, hold at Q %.3f ns" \
                $name $miss [$net getName] $loads $gain $setup_in $hold_out]
            if {$gain > $bound} {
                break
            }
            if {$loads < 8 && $gain > 0.0} {
                set chosen [list $clock_pin $leaf $net $gain]
                if {$gain >= $miss + 0.05} {
                    break
                }
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[set buffer [$driver getInst]] getName]]} {
                break
            }
        }
        if {[llength $chosen]} {
            dict set moves $name $chosen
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
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set changed {}
    set index 0
    dict for {name move} $moves {
        lassign $move clock_pin leaf net gain
        set before_arrival [vertex_arrival $name/CLK]
        $clock_pin disconnect
        $clock_pin connect $net
        lassign [[$clock_pin getInst] getLocation] x y
        insert_buffer -net [$net getName] -load_pins [get_pins $name/CLK] -buffer_cell sg13g2_buf_16 \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clkbuf_skew_$index -net_name clknet_skew_$index
        set own [$clock_pin getNet]
        ::clock_arrival::latencies
        puts [format "skew: %s takes %s on %s, clock %.3f ns before, %.3f ns with the new net unextracted (%.3f estimated)" \
            $name [[[$own getFirstOutput] getInst] getName] [$net getName] $before_arrival [vertex_arrival $name/CLK] \
            [expr {$before_arrival - $gain}]]
        lappend changed [$leaf getName] [$net getName] [$own getName]
        incr index
    }

    # Only the new buffers move: every other cell is locked around the legalisation.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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
    filler_placement $fill_masters
    global_connect
    set_thread_count 12
    detailed_route -output_drc $flow_out/skew_drc.rpt -droute_end_iter 30 -verbose 1
    set violations [llength [regexp -all -inline {violation type} [read [set file [open $flow_out/skew_drc.rpt]]]]]
    close $file
    puts "skew: detailed routing ends with $violations violations"
}
save_stage skew
