# Kit views and settings of the dmc block, read by every OpenROAD stage

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set flow_out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set_thread_count 8

# Floorplan
# While die_size is empty, the outline is sized from the netlist at the starting utilization.
# Once the outline is fixed for good, die_size holds it as {width height} in um.
# At QUEUE_DEPTH 8 the scan-replaced netlist holds 998,700 um2 of cells and the SRAMs 770,100 um2,
# so 53% needs a core of 3,337,400 um2. At 1.5:1 with the margins of 10.08 and 11.34 um, and
# snapped to rows of 3.78 um and sites of 0.48 um, that is a core of 2242.08 x 1485.54 um
# (3,330,700 um2, 53.1%) in a die of 2262.24 x 1508.22 um.
set utilization 0.53
set aspect_ratio 1.5
set die_size {2262.24 1508.22}
set core_margin_x 10.08
set core_margin_y 11.34
set sram_order {rb0 rb1 wb0 wb1 wb2 wb3 rb2 rb3}
set channel_width 100.0
set spine_width 140.0
set halo_back 20.0
set halo_end 20.0
# Cells keep 4.8 um (ten sites) from the pin edges. With none, the rows' Metal1 rails ended on the
# SRAMs' own Metal1 and the cells' wells and implants abutted the macro edge (LVS shorts, and the
# NW and pSD rules of the deck along every pin edge, runs r08).
set halo_pin 4.8
set south_band_share [expr {180.0 / 530.0}]

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set request_ports {p0 p1 p2 p3}
set pin_spacing_tracks 5

# Scan
set scan_replaced_master sg13g2_dfrbp_1
set scan_master sg13g2_sdfrbp_1
set scan_chains_core 6
set scan_chains_memory 2

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set supply_layers {Metal1 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# Placement
set place_density 0.60

# Repair
# The kit's Liberty allows 2.5 ns of slew and 0.3 pF on every output, so its fanout limit of eight
# is what binds, and repair_design splits such nets with its smallest buffer. Chains of buf_1
# cost up to 0.5 ns a level at the slow corner, so buf_1 is left out of repair and buf_2 is the
# smallest. A gate of drive 1 can also drive over 1 mm of wire within those limits, which costs
# up to 2 ns on nets across the die, so wires longer than 400 um get repeaters, about twice the
# spacing at which a repeater pays off on Metal2 to Metal5.
set repair_dont_use {sg13g2_buf_1}
set max_wire_length 400

# Setup is repaired to 0.2 ns beyond the constraints, for the legalization that follows and for
# the step from placement estimates to routed parasitics. The clock uncertainty covers the skew.
set setup_margin 0.2

# Clock tree
# The kit's fanout limit of eight binds the leaves. Trunk buffers every 100 um put about eleven
# buffers in series across half the die and gave 3.7 ns of insertion at the slow corner. A buf_16
# drives 300 um of trunk with edges well inside the clock slew limit, so the trunk takes a buffer
# every 300 um, and leaves gather sinks within 80 um.
set cts_cluster_size 8
set cts_cluster_diameter 80
set cts_buffer_distance 300

# Hold is repaired with 0.12 ns of margin at the fast corner, for the step to extracted parasitics:
# with 0.05 ns, SRAM address and data pins missed hold by up to 0.07 ns once routed (runs r08).
set hold_margin 0.12

# Routing
# Metal2 carries most pin access, so global routing leaves it the most room. Metal3 runs across the
# columns of SRAM pins. Metal4 and Metal5 keep their whole capacity: the overflow of every run up to
# r15 sat on Metal4 in the channels between the SRAM pairs, and with 15% held back there the
# router took nets round the SRAM columns (r15's cells: overflow 370 and -0.84 ns at the fresh route,
# against 13 and +0.16 ns with none held back, run r17).
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0 Metal5 0}
set diode_master sg13g2_antennanp

# Fill
# The placer fills each gap from the widest master down, so with the decap cells as the only masters
# of four and eight sites every gap takes decap where it fits, and plain fill only in the last one
# to three sites. Decap then sits beside the clock buffers, the root muxes and the SRAM supply pins
# wherever the rows leave room.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc read_views {} {
    global platform sram_kit sram_master
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_kit/lef/$sram_master.lef
}

proc read_timing_views {} {
    global platform sram_kit sram_master
    define_corners slow fast
    read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram_kit/lib/${sram_master}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib
}

# A stage starts from the database of the stage before it.
proc load_stage {stage} {
    global flow_out
    read_timing_views
    read_db $flow_out/$stage.odb
}

proc save_stage {stage} {
    global flow_out
    write_db $flow_out/$stage.odb
}

# Registers of the clock muxes' own enable chains and reset synchronizers run on a source pin
# directly. They keep their plain master and stay off the scan chains.
proc is_source_clocked {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        return 0
    }
    set net [$clock_pin getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Clock domains
# A register's domain is the root mux that its clock pin traces back to, through clock gates and
# buffers. The root mux whose gates see clk_core_src is the core domain, the one that sees
# clk_mem_src the memory domain.
proc trace_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            return NULL
        }
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master]} {
            return $inst
        }
        if {[string match sg13g2_slgcp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return NULL
        }
    }
}

# The clock port behind a net, through the buffers that the tree put on the source nets
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

proc root_domain {root} {
    set mixer [[[[$root findITerm A0] getNet] getFirstOutput] getInst]
    foreach pin {A B} {
        set gate [[[[$mixer findITerm $pin] getNet] getFirstOutput] getInst]
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                switch [source_port [$iterm getNet]] {
                    clk_core_src {return core}
                    clk_mem_src {return memory}
                }
            }
        }
    }
    error "root mux [$root getName] has no fast source pin"
}

# Registers whose master matches the pattern, by domain, as a dict of domain and instance list.
# Each clock net is traced once.
proc register_domains {master_pattern} {
    set block [ord::get_db_block]
    set found {core {} memory {}}
    set net_domains {}
    foreach inst [$block getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {![dict exists $net_domains $net]} {
            set root [trace_root $clock_pin]
            dict set net_domains $net [expr {$root eq "NULL" ? "" : [root_domain $root]}]
        }
        set domain [dict get $net_domains $net]
        if {$domain eq ""} {
            continue
        }
        dict lappend found $domain $inst
    }
    return $found
}
