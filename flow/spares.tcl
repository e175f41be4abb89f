# Spare clusters of dmc, sourced by place.tcl once the tie cells are split

# Placed cells and scan registers by tile
set tile_width [expr {round($spare_tile_x * $dbu)}]
set tile_height [expr {round($spare_tile_y * $dbu)}]
set tile_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] eq "FIRM"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile [list [expr {($x - [$core xMin]) / $tile_width}] [expr {($y - [$core yMin]) / $tile_height}]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict lappend tile_cells $tile [list $y $x $area]
}
set tile_registers {}
dict for {domain registers} [register_domains sg13g2_sdfrbp_*] {
    foreach inst $registers {
        lassign [$inst getLocation] x y
        set tile [list [expr {($x - [$core xMin]) / $tile_width}] [expr {($y - [$core yMin]) / $tile_height}]]
        dict incr tile_registers [list $tile $domain]
    }
}

# The domain with the most scan registers in the tile, or in the nearest ring of tiles that has any
proc tile_domain {tile} {
    global tile_registers
    lassign $tile column row
    for {set reach 0} {$reach < 20} {incr reach} {
        set counts {core 0 memory 0}
        for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
            for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
                foreach domain {core memory} {
                    if {[dict exists $tile_registers [list [list $i $j] $domain]]} {
                        dict incr counts $domain [dict get $tile_registers [list [list $i $j] $domain]]
                    }
                }
            }
        }
        if {[dict get $counts core] + [dict get $counts memory] > 0} {
            return [expr {[dict get $counts core] >= [dict get $counts memory] ? "core" : "memory"}]
        }
    }
    error "place: no scan register near tile $tile"
}

# Cluster centres
set clusters {}
foreach tile [lsort -integer -index 1 [lsort -integer -index 0 [dict keys $tile_cells]]] {
    set cells [lsort -integer -index 0 [dict get $tile_cells $tile]]
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 2]}]
    }
    if {$total < $spare_minimum_area} {
        continue
    }
    set count [expr {max(1, round($total / $spare_cluster_area))}]
    set domain [tile_domain $tile]
    set share [expr {$total / $count}]
    set sum_area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $cells {
        lassign $cell y x area
        set sum_area [expr {$sum_area + $area}]
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
        if {$sum_area >= $share * 0.999} {
            lappend clusters [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}] $domain $total]
            set sum_area 0.0
            set sum_x 0.0
            set sum_y 0.0
        }
    }
}

# Spares and their tie cells
# Each cluster is laid out roughly in two rows at its centre for the legalizer to settle. The
# combinational spares and their tie nets are marked dont_touch, so that repair leaves them alone.
# The flops are not: the tree builder stops on a dont_touch flop.
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set report [open $flow_out/spares.rpt w]
puts $report "cluster x_um y_um domain tile_cells_um2"
set spare_count 0
set spare_area 0.0
set tie_count 0
set index 0
set untouched {}
foreach cluster $clusters {
    lassign $cluster centre_x centre_y domain tile_area
    set name [format spare_c%03d $index]
    puts $report [format "%s %.1f %.1f %s %.0f" $name [expr {$centre_x / double($dbu)}] \
        [expr {$centre_y / double($dbu)}] $domain $tile_area]
    set x [expr {$centre_x - round(20.0 * $dbu)}]
    set y $centre_y
    set pins {logic {} flop {}}
    foreach {kind cell number} $spare_mix {
        set master [[ord::get_db] findMaster sg13g2_$cell]
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master ${name}_${kind}_$i]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            if {$x > $centre_x + round(20.0 * $dbu)} {
                set x [expr {$centre_x - round(20.0 * $dbu)}]
                set y [expr {$y + round($row_height * $dbu)}]
            }
            set group [expr {$kind eq "dfrbp" ? "flop" : "logic"}]
            if {$group eq "logic"} {
                lappend untouched $inst
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    dict lappend pins $group $iterm
                }
            }
            incr spare_count
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set tie_index 0
    foreach group {logic flop} {
        set loads [dict get $pins $group]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$tie_index]
            set tie_net [odb::dbNet_create $block ${name}_tie_${tie_index}_net]
            foreach iterm [$tie getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            foreach iterm [lrange $loads $first [expr {$first + 7}]] {
                $iterm connect $tie_net
            }
            $tie setLocation $centre_x [expr {$centre_y - round($row_height * $dbu)}]
            $tie setPlacementStatus PLACED
            if {$group eq "logic"} {
                lappend untouched $tie $tie_net
            }
            incr tie_index
            incr tie_count
        }
    }
    incr index
}
# Supply pins are joined first, since global_connect skips a dont_touch cell.
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
puts $report [format "total: %d clusters, %d spare cells, %.1f um2, %d tie cells" $index $spare_count $spare_area $tie_count]
close $report
puts [format "place: %d spare clusters, %d spare cells of %.1f um2, %d tie cells" $index $spare_count $spare_area $tie_count]
