# ECO round of dmc on the routed database
# Timing is read with extracted parasitics at both corners. Where setup or hold fails, the failing
# paths are repaired in place, and only the nets whose pins changed are routed again. Detailed
# routing then also settles the violations that the detailed routing stage left.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]
source $flow_dir/antenna_lib.tcl
source $flow_dir/sram_clock.tcl

load_stage droute
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]
route_setup

# The extracted parasitics reach the timer only through a SPEF: extract_parasitics alone leaves
# the timer without wires, which read setup +0.18 ns where sign-off read -7.1 ns (runs r08).
# Before routing, the routed database is extracted in a session of its own (flow/extract.tcl),
# since an extraction in this session would spoil the wires that the router reads back.
proc extract_saved {stage name} {
    global flow_dir flow_out
    set spef $flow_out/eco_$name.spef
    file delete $spef
    set ::env(EXTRACT_STAGE) $stage
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec [info nameofexecutable] -no_init -exit $flow_dir/extract.tcl > $flow_out/eco_extract_$name.log 2>@1} message]} {
        error "eco: extraction of $stage failed: $message"
    }
    read_corner_spefs $spef
}

# The kit's extraction rules are nominal. The sign-off times the slow corner with their
# capacitance times 1.12 and the fast one times 0.88, and in r14 a path of weak buffers in the
# memory domain read +0.067 ns here on the nominal values and -0.492 ns at sign-off. Each corner
# gets its copy of the SPEF with that capacitance unit.
proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set copy [file rootname $spef]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
        if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
            error "eco: $spef has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $copy
    }
}

# After routing, once the stage is saved
proc extract_here {name} {
    global platform flow_out
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $flow_out/eco_$name.spef
    read_corner_spefs $flow_out/eco_$name.spef
}

# Fanout is left out: counting it crashed OpenSTA on this database (CheckFanouts, signal 11), and
# repair_design mends fanout along with slew and capacitance.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Step of the global routing grid in database units
proc gcell_step {block} {
    set xs [[$block getGCellGrid] getGridX]
    if {[llength $xs] < 2} {
        error "eco: the database has no global routing grid"
    }
    return [expr {[lindex $xs 1] - [lindex $xs 0]}]
}

# Pins of every signal net, as a dict of net name and sorted pin names
proc net_pins {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Box of a net's pins: its cells' outlines and its ports, or empty for a net with neither
proc net_pin_box {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {![llength $boxes]} {
        return ""
    }
    set x0 [[lindex $boxes 0] xMin]
    set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]
    set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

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

# Guides of a net on every routing layer over the box of its pins, one global routing cell wider on
# each side. A net of one pin, such as an unused register output, needs no route and gets no guide,
# as from the global router: with one, the detailed router stopped on the pin (DRT-0222, r09).
proc guide_over_pins {net} {
    set block [$net getBlock]
    set tech [ord::get_db_tech]
    set gcell [gcell_step $block]
    set die [$block getDieArea]
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        return
    }
    set box [net_pin_box $net]
    if {$box eq ""} {
        return
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
}

set block [ord::get_db_block]
set eco_iterations 30

extract_saved droute before
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [electrical_misses]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $setup_slack $hold_slack $misses]

# SRAM clock lead
# The tree stage sets the SRAM clock pins' lead on placement estimates, and the extraction then
# moves the latest register by up to 0.07 ns either way. Here, on extracted parasitics, the SRAM
# pins get the most lead that keeps the core skew with them within 0.57 ns at the slow corner,
# 30 ps inside the limit for the routes that change. The tree stage left some chain buffers at
# buf_4, and each made buf_16 again gives about 0.06 ns, while one made smaller takes back 0.01 to
# 0.10 ns. Only sizes change: a chain buffer taken out under the global router's incremental mode
# left a diagonal segment on the merged net, and the router stopped (GRT-0265, r19's rerun).
# Every master of every chain buffer is tried in the timer first. A buffer whose size moves any
# register also clocks registers and is left alone.
set sram_clock_pins [sram_clock_pins]
set core_registers [core_register_names]
set arrivals [core_clock_arrivals $sram_clock_pins $core_registers]
set skew [core_skew $arrivals]
set skew_target 0.57
set chain_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set size_shifts {}
foreach inst [sram_clock_chain $sram_clock_pins] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set shifts {}
    set shared 0
    foreach other $chain_masters {
        if {$other eq $master} {
            continue
        }
        replace_cell $name $other
        set trial [core_clock_arrivals $sram_clock_pins $core_registers]
        replace_cell $name $master
        if {abs([lindex $trial 0] - [lindex $arrivals 0]) > 0.001 || abs([lindex $trial 1] - [lindex $arrivals 1]) > 0.001} {
            set shared 1
            break
        }
        dict set shifts $other [expr {[lindex $trial 2] - [lindex $arrivals 2]}]
    }
    if {$shared} {
        puts "eco: chain buffer $name ($master) also clocks registers"
    } else {
        dict set size_shifts $name $shifts
        puts [format "eco: chain buffer %s (%s), SRAM pins move by %s" $name $master \
            [join [lmap {other shift} $shifts {format "%.3f at %s" $shift $other}] ", "]]
    }
}
foreach before $arrivals after [core_clock_arrivals $sram_clock_pins $core_registers] {
    if {abs($after - $before) > 0.001} {
        error "eco: the SRAM clock trials left the arrivals changed ($arrivals)"
    }
}

# A plan makes the k buffers with the largest gain buf_16 and changes at most one other buffer.
proc skew_after_shift {arrivals shift} {
    lassign $arrivals register_earliest register_latest sram_earliest sram_latest
    return [core_skew [list $register_earliest $register_latest [expr {$sram_earliest + $shift}] \
        [expr {$sram_latest + $shift}]]]
}
set gains {}
dict for {name shifts} $size_shifts {
    if {[dict exists $shifts sg13g2_buf_16] && [dict get $shifts sg13g2_buf_16] < 0.0} {
        lappend gains [list $name [dict get $shifts sg13g2_buf_16]]
    }
}
set gains [lsort -real -index 1 $gains]
set best_shift 0.0
set best_plan {}
set latest_shift 0.0
set latest_plan {}
for {set count 0} {$count <= [llength $gains]} {incr count} {
    set changes {}
    set shift 0.0
    foreach gain [lrange $gains 0 [expr {$count - 1}]] {
        lappend changes [list [lindex $gain 0] sg13g2_buf_16]
        set shift [expr {$shift + [lindex $gain 1]}]
    }
    set options [list [list $shift $changes]]
    dict for {name shifts} $size_shifts {
        if {[lsearch -index 0 $changes $name] < 0} {
            dict for {other resize} $shifts {
                lappend options [list [expr {$shift + $resize}] [concat $changes [list [list $name $other]]]]
            }
        }
    }
    foreach option $options {
        lassign $option total plan
        if {[llength $plan] && $total > $latest_shift} {
            set latest_shift $total
            set latest_plan $plan
        }
        if {![llength $plan] || [skew_after_shift $arrivals $total] > $skew_target} {
            continue
        }
        if {$total < $best_shift || ($best_plan eq {} && $skew > $skew_target)
            || ($skew > $skew_target && $total < $best_shift)} {
            set best_shift $total
            set best_plan $plan
        }
    }
}
if {$skew > $skew_target && $best_plan eq {}} {
    set best_shift $latest_shift
    set best_plan $latest_plan
}
if {$skew <= $skew_target && $best_shift > -0.02} {
    set best_plan {}
}
puts [format "eco: core skew with the SRAM clock pins %.3f ns, SRAM pins %.3f to %.3f ns, registers %.3f to %.3f ns" \
    $skew [lindex $arrivals 2] [lindex $arrivals 3] [lindex $arrivals 0] [lindex $arrivals 1]]
if {$best_plan eq {}} {
    puts "eco: SRAM clock chain kept"
} else {
    puts [format "eco: SRAM clock chain sized %s, pins move by %.3f ns, skew %.3f ns expected" $best_plan \
        $best_shift [skew_after_shift $arrivals $best_shift]]
}

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $misses == 0 && $best_plan eq {}} {
    puts "eco: nothing to repair"
} else {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before [net_pins $block]

    # The global router follows the edits from here and routes again the nets that they touch. On a
    # database that is read back it starts with no routes and follows no edit, so it first reads
    # the routing stage's guides. Its incremental end then writes the guides of every net anew, and
    # a quarter of the untouched nets came out with other guides, so theirs are put back after.
    set guides_before [net_guides $block]
    write_guides $flow_out/eco.guide
    read_guides $flow_out/eco.guide
    global_route -start_incremental

    foreach change $best_plan {
        replace_cell {*}$change
    }

    # Nets that the router detoured past the SRAM columns are the slew and capacitance misses, and
    # most of the setup misses: repeaters first, then sizing and buffering on the failing paths.
    # The nets routed again came out up to 0.094 ns slower than the repair's estimate of them (r23:
    # +0.031 ns estimated, -0.063 ns extracted afterwards, on the ports' mask selects), so the
    # repair aims 0.1 ns above zero.
    repair_design
    if {$setup_slack < 0.0} {
        repair_timing -setup -setup_margin 0.1 -verbose
    }

    # Detoured nets
    # The repairs size and buffer by their own wire estimate, which knows nothing of a route taken
    # round an SRAM. In r14 one net carried 0.39 pF and 1.9 ns edges between two pins 393 um
    # apart, on every failing path into port 3's mask address, and the repair's buffering failed
    # on it (RSZ-0075). A driver on a failing path whose edge exceeds 1.0 ns gets a buf_16 beside
    # it for all of its loads.
    set dbu [$block getDbUnitsPerMicron]
    set detoured {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            if {[dict exists $detoured $name] || [get_property $pin direction] ne "output"
                || [get_property $pin slew_max] <= 1.0} {
                continue
            }
            set net [get_nets -of_objects $pin]
            set loads [get_pins -of_objects $net -filter "direction == input"]
            lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
            set index [dict size $detoured]
            insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell sg13g2_buf_16 \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name eco_detour_$index -net_name eco_detour_net_$index
            dict set detoured $name [get_property $pin slew_max]
        }
    }
    puts "eco: [dict size $detoured] drivers with edges over 1.0 ns on failing paths get a buffer: $detoured"
    repair_timing -hold -hold_margin $hold_margin -verbose

    # Cells that kept their master stay where they are, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net of a new, resized or moved cell loses its wires, and the incremental global route
    # gives it new guides. Guides over the box of each net's pins on every layer served on r09, but
    # on the long nets they covered much of the die, and the detailed router stopped or grew to
    # 31 GB in its first iteration over them (r10).
    set new 0
    set resized 0
    set moved 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr new
        } else {
            lassign [dict get $before $name] master location
            if {$master ne [[$inst getMaster] getName]} {
                incr resized
            } elseif {$location ne [$inst getLocation]} {
                incr moved
            } else {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    # Nets whose pins changed without a changed cell: a removed buffer's nets, or a register output
    # that the repair took into use (a Q_N pin with no guide stopped detailed routing, DRT-0222).
    set rewired 0
    dict for {name pins} [net_pins $block] {
        if {![dict exists $nets $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
            dict set nets $name [$block findNet $name]
            incr rewired
        }
    }
    puts "eco: $new cells new, $resized resized, $moved moved, $rewired nets rewired, [dict size $nets] nets to route again"
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -verbose
    set restored 0
    dict for {name guides} $guides_before {
        if {[dict exists $nets $name]} {
            continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [net_guide_list $net] ne $guides} {
            set_net_guides $net $guides
            incr restored
        }
    }
    puts "eco: [dict size $nets] nets routed again globally, $restored untouched nets given back their guides"

    # A net that the global router did not take, such as a register output that the repair took
    # into use, gets guides over its pins.
    set unrouted 0
    dict for {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![llength [$net getGuides]]} {
            guide_over_pins $net
            incr unrouted
        }
    }
    puts "eco: $unrouted nets without global route guides get guides over their pins"
    filler_placement $fill_masters
    global_connect
}

# Detailed routing runs whether or not anything was repaired, so that it also settles what the
# detailed routing stage left, on twelve threads. Once the Metal5 over the SRAMs was opened up, its
# later iterations took seconds each (runs r09), so it may run up to 30. Should the router refuse
# some of its own wires on reading them back (DRT-1010, a step onto an off-grid pin) or find a pin
# outside its net's guides (DRT-0222), those nets lose their wires and are routed again, and the
# router starts anew. Refused wires were seen only after an extraction in the same session, which
# this stage no longer makes (runs r09).
#
# The router also stopped once inside its own code (vector<bool>::_M_fill_insert) on the first
# 'guides tiles' iteration, after eleven clean ones (r10). On such a stop, which names no net, the
# same routing is run again, bounded to end before the iteration that stopped, and what it reaches
# is kept: a further call stopped again, and grew to 30 GB in its first such iteration (r10).
proc route_detail {report} {
    global eco_iterations flow_out block
    set bound $eco_iterations
    set passes 0
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $flow_out/$report -droute_end_iter $bound -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            incr passes
            set counts [regexp -all -inline {Number of violations = (\d+)} $log]
            set left [expr {[llength $counts] ? [lindex $counts end] : -1}]
            puts "eco: routing call $passes ends with $left violations"
            if {$left == 0 || $passes == 3 || $bound < $eco_iterations} {
                break
            }
            continue
        }
        set names {}
        foreach {match name} [regexp -all -inline {non-orthogonal wire [^\n]* on net (\S+)} $log] {
            lappend names $name
        }
        set names [lsort -unique $names]
        # A pin outside its net's guides (DRT-0222): the net loses its wires and its guides are made
        # anew over its pins.
        set unguided {}
        foreach {match inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) is not visited by any guide} $log] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: pin $inst_name/$pin_name of DRT-0222 not found"
            }
            set net [$iterm getNet]
            puts "eco: pin $inst_name/$pin_name on net [$net getName], [llength [$net getITerms]] pins, [llength [$net getGuides]] guides"
            lappend unguided $net
        }
        set started [regexp -all -inline {Start (\d+)[a-z]+ [a-z ]+ iteration} $log]
        if {$round < 6 && ![llength $names] && ![llength $unguided] && [llength $started] >= 4} {
            set stopped [lindex $started end]
            set bound [expr {$stopped - 1}]
            puts "eco: round $round, the router stopped in iteration $stopped ($message); routing again to iteration $bound"
            continue
        }
        if {$round >= 6 || (![llength $names] && ![llength $unguided])} {
            error "eco: detailed routing failed: $message"
        }
        puts "eco: round $round, [llength $names] nets with refused wires and [llength $unguided] with unguided pins to route again"
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        foreach net $unguided {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            guide_over_pins $net
        }
    }
}

set_thread_count 12
route_detail eco_drc.rpt

# Antennas of the nets routed again, as in the detailed routing stage
# A net rerouted around a diode can break the rule again (r11: one net at a ratio of 204 after
# one round), so the repair runs up to three rounds.
# The screen below the kit's ratio runs here too (flow/antenna_lib.tcl).
for {set round 1} {$round <= 3} {incr round} {
    set antenna_violations [check_antennas]
    set strict_gates [strict_antenna_gates $flow_out/eco_antenna_strict_$round.rpt]
    if {$antenna_violations == 0 && [llength $strict_gates] == 0} {
        break
    }
    remove_fillers
    repair_strict_antennas
    filler_placement $fill_masters
    global_connect
    route_detail eco_drc_antenna_$round.rpt
}
set strict_gates [strict_antenna_gates $flow_out/eco_antenna_strict.rpt]
puts "eco: [check_antennas] antenna violations, [llength $strict_gates] gates over $strict_antenna_ratio"
save_stage eco

# Timing of the saved result
extract_here after
puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [electrical_misses]]
