# Global placement of dmc, with the clock muxes fixed first
source [file join [file dirname [info script]] setup.tcl]

load_stage pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height 3.78
set site_width 0.48

# Clock muxes
# Each root mux is found from the clk_scan port, and its gates from there back to the source
# pins. The core mux goes to the middle of the north band, the memory mux into the spine about
# 400 um above the south edge, so that each sits near the centre of its domain's registers.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        dict set srams [lindex [split [$inst getName] .] 0] [$inst getBBox]
    }
}
set sram_top [expr {double([[dict get $srams wb1] yMax]) / $dbu}]
set spine_x [expr {([[dict get $srams wb1] xMax] + [[dict get $srams wb2] xMin]) / 2.0 / $dbu}]
set core_centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set north_band_y [expr {($sram_top + $halo_end + double([$core yMax]) / $dbu) / 2.0}]
set memory_mux_y [expr {double([$core yMin]) / $dbu + 400.0}]

proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        return NULL
    }
    return [[$net getFirstOutput] getInst]
}

set scan_net [[$block findBTerm clk_scan] getNet]
foreach iterm [$scan_net getITerms] {
    set root [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A1" || ![string match sg13g2_mux2* [[$root getMaster] getName]]} {
        continue
    }
    set mixer [driver_of [$root findITerm A0]]
    set cells [list $root $mixer]
    foreach pin {A B} {
        set gate [driver_of [$mixer findITerm $pin]]
        lappend cells $gate
        foreach gate_pin [$gate getITerms] {
            set latch [expr {[$gate_pin isInputSignal] ? [driver_of $gate_pin] : "NULL"}]
            if {$latch ne "NULL" && [string match sg13g2_dllrq* [[$latch getMaster] getName]]} {
                lappend cells $latch
            }
        }
    }
    if {[root_domain $root] eq "core"} {
        set target [list $core_centre_x $north_band_y]
    } else {
        set target [list $spine_x $memory_mux_y]
    }

    # Side by side in one row, centred on the target, two sites apart for the placement padding
    set spacing [expr {2 * $site_width}]
    set width 0.0
    foreach cell $cells {
        set width [expr {$width + double([[$cell getMaster] getWidth]) / $dbu + $spacing}]
    }
    lassign $target target_x target_y
    set x [expr {round(($target_x - $width / 2.0) / $site_width) * $site_width}]
    set y [expr {double([$core yMin]) / $dbu + round(($target_y - double([$core yMin]) / $dbu) / $row_height) * $row_height}]
    set row_index [expr {int(round(($y - double([$core yMin]) / $dbu) / $row_height))}]
    foreach cell $cells {
        $cell setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $cell setPlacementStatus FIRM
        set x [expr {$x + double([[$cell getMaster] getWidth]) / $dbu + $spacing}]
    }
    puts [format "place: root mux %s and %d gate cells at (%.2f, %.2f)" [$root getName] [expr {[llength $cells] - 1}] $target_x $y]
}

# Global placement
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_placement -density $place_density -pad_left 1 -pad_right 1

# Tie cells
# Synthesis leaves one tie cell of each kind. Its loads are split by location into groups within
# the kit's fanout limit of eight, and each group gets a tie cell of its own at its centre.
# OpenROAD's repair_tie_fanout would give every load its own cell, over 9,000 of them.
# Groups are formed within one column between SRAMs. Groups taken across the whole width tied the
# BIST pins of neighbouring SRAMs together, and some 330 tie nets crossed an SRAM on Metal5, the
# only layer over it, where global routing overflowed (runs r11).
proc split_ties {master_name} {
    global block dbu srams
    set sram_centres {}
    dict for {name box} $srams {
        lappend sram_centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set master [[ord::get_db] findMaster $master_name]
    set band [expr {round(20.0 * $dbu)}]
    set count 0
    foreach tie [$block getInsts] {
        if {[$tie getMaster] ne $master} {
            continue
        }
        set output [lindex [$tie getITerms] 0]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set net [$output getNet]
        set columns [dict create]
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set column 0
            foreach centre $sram_centres {
                if {$x > $centre} {
                    incr column
                }
            }
            set row [expr {$y / $band}]
            dict lappend columns $column [list $row [expr {$row % 2 ? -$x : $x}] $x $y $iterm]
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net

        set groups {}
        dict for {column loads} $columns {
            set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
            for {set first 0} {$first < [llength $loads]} {incr first 8} {
                lappend groups [lrange $loads $first [expr {$first + 7}]]
            }
        }
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 2]
                incr sum_y [lindex $load 3]
            }
            set name ${master_name}_$count
            set cell [odb::dbInst_create $block $master $name]
            set tie_net [odb::dbNet_create $block ${name}_net]
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            }
            foreach load $group {
                [lindex $load 4] connect $tie_net
            }
            $cell setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $cell setPlacementStatus PLACED
            incr count
        }
    }
    puts "place: $count $master_name cells after splitting"
}
split_ties sg13g2_tiehi
split_ties sg13g2_tielo

# Spare cells
# Spares go in clusters where the logic is, so that a late metal-only fix finds one within a short
# wire. The core is cut into tiles of 225 um by 60 rows (226.8 um), and a tile gets one cluster for
# every 25,000 um2 of placed cells in it, rounded, and at least one from 2,500 um2. A full tile holds
# about 30,000 um2, so most get one cluster, which then serves any cell within about 160 um. Each
# cluster sits at the centroid of an equal share of its tile's cells, taken from south to north.
# Every input is tied low through the cluster's own tie cells and every output is left open, so a
# spare is in no timing path. The flops take the domain of most scan registers around them, and
# their clock pins are tied like the rest.
set spare_mix {
    inv inv_2 2  buf buf_4 1  nand2 nand2_1 2  nor2 nor2_1 2  a21oi a21oi_1 1
    o21ai o21ai_1 1  mux2 mux2_1 1  xor2 xor2_1 1  dfrbp dfrbp_1 2
}
set spare_tile_x 225.0
set spare_tile_y [expr {60 * $row_height}]
set spare_cluster_area 25000.0
set spare_minimum_area 2500.0
source $flow_dir/spares.tcl
global_connect

save_stage place
