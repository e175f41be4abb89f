# Power grid of dmc
source [file join [file dirname [info script]] setup.tcl]

load_stage scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -offset $strap_offset

# TopMetal1 straps
# The upright SRAMs decide where the vertical straps go. Each SRAM gets two VDD and two VSS straps,
# one VDD over its VDD! pins next to the pin edge and one over its VDDARRAY! pins behind them.
# Every row segment between SRAMs (edge margins, channels, the spine and the gaps between pairs)
# gets a VDD and a VSS strap of its own, so that no segment of Metal1 rails floats.
proc add_strap {net centre} {
    global strap_width strap_pitch core_x0
    add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -nets $net -pitch $strap_pitch -number_of_straps 1 \
        -offset [format %.3f [expr {$centre - $core_x0}]]
}

set strap_pair_spacing 16.0
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    lappend edges [list $x0 $x1]

    # Distances from the pin edge: VDD! spans 0 to 47 um, VDDARRAY! 53.4 to 137 um.
    if {[$inst getOrient] eq "R90"} {
        set pin_edge $x1
        set inward -1
    } else {
        set pin_edge $x0
        set inward 1
    }
    foreach net {VDD VSS VDD VSS} depth {20.0 50.0 85.0 115.0} {
        add_strap $net [expr {$pin_edge + $inward * $depth}]
    }
}

set free_from $core_x0
foreach edge [lsort -real -index 0 $edges] {
    lassign $edge x0 x1
    set centre [expr {($free_from + $x0) / 2.0}]
    add_strap VDD [expr {$centre - $strap_pair_spacing / 2.0}]
    add_strap VSS [expr {$centre + $strap_pair_spacing / 2.0}]
    set free_from $x1
}
set centre [expr {($free_from + $core_x1) / 2.0}]
add_strap VDD [expr {$centre - $strap_pair_spacing / 2.0}]
add_strap VSS [expr {$centre + $strap_pair_spacing / 2.0}]

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins
# Turned upright, the SRAMs' Metal4 supply pins run east to west, parallel to Metal5, so they are
# joined to the TopMetal1 straps above them by via stacks that land on Metal5.
define_pdn_grid -macro -name sram -cells $sram_master -orient {R90 MXR90} -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# One SRAM via stack in four
# A stack's Metal5 pad covers the whole crossing of strap and supply stripe, and Metal5 is the only
# horizontal routing layer across an SRAM. With every second stack taken out, alternating between
# the two straps of a net, every supply stripe still kept a pad somewhere across the SRAM, so about
# half of the Metal5 tracks were closed over its whole width, and detailed routing left over a
# thousand Metal5 shorts there (runs r08). Every strap now keeps the stacks on the same stripes,
# one in four of its net's stripes, so the pads of all four straps line up and about one track in
# eight is closed. The stripes of one supply pin are joined inside the SRAM (one pin of many
# ports), so each pin is still fed at about ten places along each of its straps.
set stack_keep_every 4
proc stack_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set outline [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        # stacks by strap column, each a list of y and the boxes at that crossing
        set columns {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lassign [stack_centre $box] x y
                if {$x < [$outline xMin] || $x > [$outline xMax] || $y < [$outline yMin] || $y > [$outline yMax]} {
                    continue
                }
                set layers ""
                if {[$box isVia] && [$box getBlockVia] ne "NULL"} {
                    set via [$box getBlockVia]
                    set layers "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
                } elseif {![$box isVia]} {
                    set layers [[$box getTechLayer] getName]
                }
                if {$layers ni {Metal4-Metal5 Metal5-TopMetal1 Metal5}} {
                    continue
                }
                dict lappend columns $x [list $y $box]
            }
        }
        foreach x [lsort -integer [dict keys $columns]] {
            set rows {}
            foreach entry [dict get $columns $x] {
                dict lappend rows [lindex $entry 0] [lindex $entry 1]
            }
            set index 0
            foreach y [lsort -integer [dict keys $rows]] {
                if {$index % $stack_keep_every != 0} {
                    foreach box [dict get $rows $y] {
                        odb::dbSBox_destroy $box
                        incr removed
                    }
                }
                incr index
            }
        }
    }
}
puts "pdn: $removed shapes of SRAM via stacks taken out"

# Every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "pdn: $open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
