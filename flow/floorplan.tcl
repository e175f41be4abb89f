# Floorplan of dmc: outline, rows, tracks, SRAM pairs, keep-outs and pins
source [file join [file dirname [info script]] setup.tcl]

read_views
read_timing_views
read_verilog $flow_out/synth.v
link_design dmc_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite CoreSite]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# Outline
# The core holds the cells and the SRAMs at the starting utilization, counted as placement will
# see them: registers on the chains as scan flops, and one tie cell for every eight tied pins.
set scan_master_area [[[ord::get_db] findMaster $scan_master] getArea]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getArea]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[$master getName] eq $scan_replaced_master && ![is_source_clocked $inst]} {
        set area [expr {double($scan_master_area) / ($dbu * $dbu)}]
    }
    if {[$master getName] in {sg13g2_tiehi sg13g2_tielo}} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set area [expr {$area * max(1, ($loads + 7) / 8)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# The die is the 1.5:1 outline, and the core sits inside it by the margins. The die height comes
# from (aspect * height - 2 * margin_x) * (height - 2 * margin_y) = core area.
if {[llength $die_size]} {
    lassign $die_size die_width die_height
} else {
    set core_area [expr {($cell_area + $sram_area) / $utilization}]
    set linear [expr {$aspect_ratio * 2 * $core_margin_y + 2 * $core_margin_x}]
    set constant [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
    set height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
    set die_height [expr {[snap [expr {$height - 2 * $core_margin_y}] $row_height] + 2 * $core_margin_y}]
    set die_width [snap [expr {$die_height * $aspect_ratio}] $site_width]
}
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "outline: cells %.0f um2 after scan replacement, SRAMs %.0f um2, utilization %.1f%%" \
    $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up, which the platform's
# own tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAM pairs
# Each SRAM stands upright with its pin edge facing its partner across the pair's channel. The
# west SRAM of a pair is turned R90 (pins east) and the east one MXR90 (pins west), so that equal
# pins of the two face each other at the same height.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set srams [lindex [split [$inst getName] .] 0] $inst
    }
}
if {[lsort [dict keys $srams]] ne [lsort $sram_order]} {
    error "floorplan: SRAM instances [dict keys $srams] do not match $sram_order"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_db getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master_db getWidth]) / $dbu}]
set pair_width [expr {2 * $sram_width + $channel_width}]
set gap [expr {($core_width - 4 * $pair_width - $spine_width) / 4.0}]
if {$gap < $halo_back + 10.0} {
    error "floorplan: core width $core_width leaves $gap um beside the SRAM pairs"
}

set south_band [snap [expr {($core_height - $sram_height) * $south_band_share}] $row_height]
set sram_y [expr {$core_margin_y + $south_band}]
set x [expr {$core_margin_x + $gap}]
set keepouts {}
set pair 0
foreach {west east} $sram_order {
    set west_x [snap $x $site_width]
    set east_x [snap [expr {$x + $sram_width + $channel_width}] $site_width]
    foreach inst [list [dict get $srams $west] [dict get $srams $east]] orient {R90 MXR90} inst_x [list $west_x $east_x] {
        $inst setOrient $orient
        $inst setLocation [expr {round($inst_x * $dbu)}] [expr {round($sram_y * $dbu)}]
        $inst setPlacementStatus FIRM
    }

    # Keep-outs on the backs and ends, and a narrow one along the pin edges
    set bottom [expr {$sram_y - $halo_end}]
    set top [expr {$sram_y + $sram_height + $halo_end}]
    lappend keepouts [list [expr {$west_x - $halo_back}] $bottom [expr {$west_x + $sram_width + $halo_pin}] $top]
    lappend keepouts [list [expr {$east_x - $halo_pin}] $bottom [expr {$east_x + $sram_width + $halo_back}] $top]

    # The spine follows the second pair, between wb1 and wb2.
    set x [expr {$x + $pair_width + ($pair == 1 ? $spine_width : $gap)}]
    incr pair
}

# Rows
# Rows are cut out of every keep-out, and segments too short to hold a register are dropped.
set min_row_width 20.0
set rows [$block getRows]
set row_index 0
foreach row $rows {
    set box [$row getBBox]
    set row_y [expr {double([$box yMin]) / $dbu}]
    set row_x0 [expr {double([$box xMin]) / $dbu}]
    set row_x1 [expr {double([$box xMax]) / $dbu}]
    set row_orient [$row getOrient]
    set segments [list [list $row_x0 $row_x1]]
    foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$row_y + $row_height <= $ky0 || $row_y >= $ky1} {
            continue
        }
        set cut {}
        foreach segment $segments {
            lassign $segment sx0 sx1
            if {$kx1 <= $sx0 || $kx0 >= $sx1} {
                lappend cut $segment
                continue
            }
            if {$kx0 > $sx0} {
                lappend cut [list $sx0 [expr {$row_x0 + floor(($kx0 - $row_x0) / $site_width) * $site_width}]]
            }
            if {$kx1 < $sx1} {
                lappend cut [list [expr {$row_x0 + ceil(($kx1 - $row_x0) / $site_width) * $site_width}] $sx1]
            }
        }
        set segments $cut
    }
    odb::dbRow_destroy $row
    foreach segment $segments {
        lassign $segment sx0 sx1
        set sites [expr {int(round(($sx1 - $sx0) / $site_width))}]
        if {$sites * $site_width < $min_row_width} {
            continue
        }
        odb::dbRow_create $block ROW_$row_index $site [expr {round($sx0 * $dbu)}] [expr {round($row_y * $dbu)}] \
            $row_orient HORIZONTAL $sites [$site getWidth]
        incr row_index
    }
}

# Pins
# Request ports run west to east along the north edge with the core clocks and controls at its
# centre. The PHY and the memory clock sit at the south centre, scan on the west edge.
set middle [expr {$die_width / 2.0}]
set north_west [expr {$core_margin_x + 20.0}]
set control_half 60.0
set port_span [expr {($middle - $control_half - $north_west) / 2.0}]
foreach port $request_ports index {0 1 2 3} {
    if {$index < 2} {
        set from [expr {$north_west + $index * $port_span}]
    } else {
        set from [expr {$middle + $control_half + ($index - 2) * $port_span}]
    }
    set_io_pin_constraint -pin_names [get_ports ${port}_*] \
        -region top:[format %.2f $from]-[format %.2f [expr {$from + $port_span}]]
}
set_io_pin_constraint -pin_names [get_ports {clk_core_src clk_safe clk_scan rst_core_n safe_sel_core safe_active_core test_mode}] \
    -region top:[format %.2f [expr {$middle - $control_half}]]-[format %.2f [expr {$middle + $control_half}]]

set memory_half 40.0
set phy_half 340.0
set_io_pin_constraint -pin_names [get_ports {clk_mem_src rst_mem_n safe_sel_mem safe_active_mem}] \
    -region bottom:[format %.2f [expr {$middle - $memory_half}]]-[format %.2f [expr {$middle + $memory_half}]]
set_io_pin_constraint -pin_names [get_ports {phy_cke phy_cs_n phy_ras_n phy_cas_n phy_we_n phy_ba* phy_addr* phy_wdata* phy_wmask* phy_wvalid}] \
    -region bottom:[format %.2f [expr {$middle - $phy_half}]]-[format %.2f [expr {$middle - $memory_half}]]
set_io_pin_constraint -pin_names [get_ports {phy_rdata* phy_rvalid}] \
    -region bottom:[format %.2f [expr {$middle + $memory_half}]]-[format %.2f [expr {$middle + $phy_half}]]

set scan_half 60.0
set_io_pin_constraint -pin_names [get_ports scan_*] \
    -region left:[format %.2f [expr {$die_height / 2.0 - $scan_half}]]-[format %.2f [expr {$die_height / 2.0 + $scan_half}]]

# Pins stand five tracks apart. Packed on every track, a port's pins filled about 100 um of the
# north edge and left its wires no room to turn, which was the second global router's bottleneck
# (runs r05). Each port's 180 or so pins then take about 430 um of its 520 um span.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks

save_stage floorplan
