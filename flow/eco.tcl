# ECO round of dmc on the routed database
# Timing is read with extracted parasitics at both corners. Where setup or hold fails, the failing
# paths are repaired in place, and only the nets whose pins changed are routed again.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

load_stage droute
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $repair_dont_use]
route_setup

# The extracted parasitics reach the timer only through a SPEF: extract_parasitics alone leaves
# the timer without wires, which read setup +0.18 ns where sign-off read -7.1 ns (runs r08).
proc extract {name} {
    global platform flow_out
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $flow_out/eco_$name.spef
    read_spef $flow_out/eco_$name.spef
}

# Fanout is left out: counting it crashed OpenSTA on this database (CheckFanouts, signal 11), and
# repair_design mends fanout along with slew and capacitance.
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

extract before
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set misses [electrical_misses]
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
    $setup_slack $hold_slack $misses]

if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && $misses == 0} {
    puts "eco: nothing to repair"
} else {
    set block [ord::get_db_block]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    global_route -start_incremental
    # Nets that the router detoured past the SRAM columns are the slew and capacitance misses, and
    # most of the setup misses: repeaters first, then sizing and buffering on the failing paths.
    repair_design
    if {$setup_slack < 0.0} {
        repair_timing -setup -verbose
    }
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

    # Every net of a new, resized or moved cell loses its wires and is routed again.
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "eco: $changed cells new, resized or moved"

    # The detailed router refuses its own wires to off-grid pins when it reads them back (DRT-1010,
    # a non-orthogonal step onto a pin of an SRAM or of the die edge), so every net of an SRAM or
    # a port is routed again too, within its guides.
    set edge_nets 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr edge_nets
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr edge_nets
        }
    }
    puts "eco: $edge_nets SRAM and port nets to route again"
    # The first router ends the incremental route; the overflow that it reports over the SRAMs is
    # left to the detailed router, as in the route stages.
    global_route -end_incremental -allow_congestion
    # As in the detailed routing stage: twelve threads and eight iterations at most. The router
    # refuses some of its own wires when it reads them back (DRT-1010, a step onto an off-grid pin
    # at an SRAM or the die edge). Each refused net loses its wires and is routed again, within its
    # guides, and the router starts anew; five rounds at most.
    set_thread_count 12
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $flow_out/eco_drc.rpt -droute_end_iter 8 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        set names {}
        foreach {match name} [regexp -all -inline {non-orthogonal wire [^\n]* on net (\S+)} $log] {
            lappend names $name
        }
        set names [lsort -unique $names]
        if {$round == 5 || ![llength $names]} {
            error "eco: detailed routing failed: $message"
        }
        puts "eco: round $round, [llength $names] nets with refused wires to route again"
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    filler_placement $fill_masters
    global_connect

    extract after
    puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d slew or capacitance misses" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [electrical_misses]]
}

check_antennas
save_stage eco
