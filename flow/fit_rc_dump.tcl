# Wire length of every net by layer, from FIT_RC_DB to FIT_RC_DUMP, for flow/fit_rc.py
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

set mode $::env(FIT_RC_MODE)
if {$mode ni {routed estimated}} {
    error "fit_rc_dump: FIT_RC_MODE must be routed or estimated, not $mode"
}
set dump [open $::env(FIT_RC_DUMP) w]

if {$mode eq "routed"} {
    # Detailed routes
    set_thread_count 1
    read_db $::env(FIT_RC_DB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]

    # Columns
    set wire_layers {}
    set cut_layers {}
    foreach layer [$tech getLayers] {
        switch [$layer getType] {
            ROUTING {lappend wire_layers [$layer getName]}
            CUT {lappend cut_layers [$layer getName]}
        }
    }
    puts $dump [join [concat net type pins [lmap name $wire_layers {expr {"len_$name"}}] \
        [lmap name $cut_layers {expr {"via_$name"}}]] "\t"]

    # Clock nets
    # The clock tree builder marks only its own nets. A net that reaches a clock pin, or that a
    # tree buffer drives, is counted as clock as well.
    proc is_clock_net {net} {
        if {[$net getSigType] eq "CLOCK"} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} {
                return 1
            }
            if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
                return 1
            }
        }
        return 0
    }

    # Wire walk
    # A path starts on a layer and steps from point to point, and a via moves it to the layer that
    # the decoder reports next. Patches (RECT) carry no length and are left out.
    set decoder [odb::dbWireDecoder]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        array unset length
        array unset vias
        foreach name $wire_layers {
            set length($name) 0
        }
        foreach name $cut_layers {
            set vias($name) 0
        }
        set layer ""
        set last ""
        $decoder begin $wire
        while {1} {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
                || $opcode == $odb::dbWireDecoder_SHORT} {
                set layer [[$decoder getLayer] getName]
                set last ""
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {$last ne ""} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    set length($layer) [expr {$length($layer) + $step}]
                }
                set last $point
            } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                incr vias([[[$via getBottomLayer] getUpperLayer] getName])
                set layer [[$decoder getLayer] getName]
            }
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        set row [list [$net getName] [expr {[is_clock_net $net] ? "clock" : "signal"}] $pins]
        foreach name $wire_layers {
            lappend row [format %.3f [expr {$length($name) / $dbu}]]
        }
        foreach name $cut_layers {
            lappend row $vias($name)
        }
        puts $dump [join $row "\t"]
        incr count
    }
} else {
    # Estimates, on a global route made again as in the route stage
    set_thread_count 4
    read_timing_views
    read_db $::env(FIT_RC_DB)
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/flow.sdc
    set_propagated_clock [all_clocks]

    route_setup
    pin_access
    route_all fit_rc

    # Lengths read back as capacitance
    # One layer at a time gets 1 fF/um and the others 1e-10 pF/um, so that the wire capacitance of
    # each net in fF is the length in um that the estimate puts on that layer.
    set scene [sta::find_scene slow]
    set nets [get_nets *]
    set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    foreach layer $layers {
        foreach other $layers {
            set_layer_rc -layer $other -resistance 1e-6 -capacitance [expr {$other eq $layer ? 1e-3 : 1e-10}]
        }
        estimate_parasitics -global_routing
        foreach net $nets {
            dict lappend lengths [get_full_name $net] [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
        }
    }
    set_wire_rc -signal -resistance 1e-6 -capacitance 1e-3
    set_wire_rc -clock -resistance 1e-6 -capacitance 1e-3
    estimate_parasitics -placement
    foreach net $nets {
        dict lappend lengths [get_full_name $net] [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
    }

    puts $dump [join [concat net [lmap name $layers {expr {"est_$name"}}] steiner] "\t"]
    dict for {name row} $lengths {
        puts $dump [join [concat [list $name] $row] "\t"]
    }
    set count [dict size $lengths]
}
close $dump
puts "fit_rc_dump: $count nets from $::env(FIT_RC_DB) ($mode)"
