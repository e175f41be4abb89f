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

proc extract {} {
    global platform
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
}

extract
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]

if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
    puts "eco: nothing to repair"
} else {
    # Cells that stay are locked, so that only new and resized cells move.
    set block [ord::get_db_block]
    remove_fillers
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend fixed $inst
        }
    }
    set nets_before {}
    foreach net [$block getNets] {
        dict set nets_before [$net getName] [llength [$net getITerms]]
    }

    global_route -start_incremental
    if {$setup_slack < 0.0} {
        repair_timing -setup -verbose
    }
    if {$hold_slack < 0.0} {
        repair_timing -hold -hold_margin $hold_margin -verbose
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    foreach inst $fixed {
        $inst setPlacementStatus PLACED
    }

    # Nets with new or moved pins lose their wires and are routed again
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_out/eco_drc.rpt -verbose 1
    filler_placement $fill_masters
    global_connect

    extract
    puts [format "eco: after, setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

check_antennas
save_stage eco
