# Metal-only ECO of dmc: new gates from the spare cells, and only their nets routed again
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

set base_dir $::env(ECO_BASE)
set edit_file $::env(ECO_EDIT)
set out_dir $::env(ECO_OUT)
set final_dir $out_dir/final
file mkdir $final_dir
set_thread_count $::env(ECO_THREADS)

read_timing_views
read_db $base_dir/dmc_top.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Edit description
# One statement a line, names as the database gives them:
#   gate FUNCTION PIN=NET ...   a new gate, its function the spare master without prefix and drive
#   connect INST/PIN NET        a pin moved onto a net, which is made if it does not exist
#   disconnect INST/PIN         a pin left open
#   remove NET                  a net taken off all its pins and deleted
set gates {}
set connects {}
set disconnects {}
set removals {}
set source [open $edit_file]
set line_number 0
while {[gets $source line] >= 0} {
    incr line_number
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
        continue
    }
    set where "$edit_file:$line_number"
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 3} {
                error "eco_metal: $where: a gate needs a function and at least one PIN=NET"
            }
            set pins {}
            foreach word [lrange $words 2 end] {
                if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
                    error "eco_metal: $where: '$word' is not PIN=NET"
                }
                dict set pins $pin $net
            }
            lappend gates [list $where [lindex $words 1] $pins]
        }
        connect {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
                error "eco_metal: $where: connect takes INST/PIN NET"
            }
            lappend connects [list $where $inst $pin [lindex $words 2]]
        }
        disconnect {
            if {[llength $words] != 2 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
                error "eco_metal: $where: disconnect takes INST/PIN"
            }
            lappend disconnects [list $where $inst $pin]
        }
        remove {
            if {[llength $words] != 2} {
                error "eco_metal: $where: remove takes one net"
            }
            lappend removals [list $where [lindex $words 1]]
        }
        default {
            error "eco_metal: $where: unknown statement [lindex $words 0]"
        }
    }
}
close $source
puts "eco_metal: [llength $gates] gates, [llength $connects] connections, [llength $disconnects] disconnections,\
    [llength $removals] net removals from $edit_file"

# Every cell as it stands in the base
# No cell may be placed, moved, sized, added or removed, so that the layers below Metal1 stay as
# they are. Each cell's master, location and orientation are compared after the edit and again
# after routing.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc check_cells {block base_places when} {
    set now [cell_places $block]
    set faults {}
    dict for {name place} $base_places {
        if {![dict exists $now $name]} {
            lappend faults "$name removed"
        } elseif {[dict get $now $name] ne $place} {
            lappend faults "$name was {$place}, is {[dict get $now $name]}"
        }
    }
    dict for {name place} $now {
        if {![dict exists $base_places $name]} {
            lappend faults "$name added"
        }
    }
    if {[llength $faults]} {
        puts "eco_metal: [llength $faults] cells differ from the base $when:"
        foreach fault [lrange $faults 0 19] {
            puts "eco_metal:   $fault"
        }
        error "eco_metal: a metal-only ECO must leave every cell as it is"
    }
    puts "eco_metal: all [dict size $now] cells have the base's master, location and orientation $when"
}

set base_places [cell_places $block]

# Spares
# A spare is free while its outputs are open and every input sits on a net that only a tie cell
# drives.
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL"} {
            return 0
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean position of the pins already on a gate's nets
proc pins_centre {nets} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [box_centre [[$iterm getInst] getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [box_centre [$bterm getBBox]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [spare_free $inst]} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
set spare_counts {}
dict for {master insts} $spares {
    lappend spare_counts "$master [llength $insts]"
}
puts "eco_metal: free spares: [join $spare_counts {, }]"

proc spare_candidates {spares function used} {
    set candidates {}
    dict for {master insts} $spares {
        if {$master ne "sg13g2_$function" && ![regexp "^sg13g2_${function}_\\d+\$" $master]} {
            continue
        }
        foreach inst $insts {
            if {![dict exists $used [$inst getName]]} {
                lappend candidates $inst
            }
        }
    }
    return $candidates
}

# Spares are counted before anything changes, so that an edit that cannot be mapped stops at once.
set needed {}
foreach gate $gates {
    dict incr needed [lindex $gate 1]
}
dict for {function count} $needed {
    set free [llength [spare_candidates $spares $function {}]]
    if {$free < $count} {
        error "eco_metal: the edit needs $count spares of function $function and $free are free"
    }
}

# Timing of the base
# Corner copies of the base's SPEF carry the sign-off's capacitance scale, as flow.mk writes them.
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $project_dir/constraints/flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    if {![file exists $base_dir/dmc_top_$corner.spef]} {
        error "eco_metal: no $base_dir/dmc_top_$corner.spef for the timing of the base"
    }
    read_spef -corner $corner $base_dir/dmc_top_$corner.spef
}
puts [format "eco_metal: base, setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set antennas_before [check_antennas]

# Guides
# The global router starts with no routes on a database that is read back, so it is given the
# base's guides first. Its incremental end writes every net's guides anew, and untouched nets get
# theirs back afterwards, as in the ECO round.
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

set guides_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set guides_before [$net getName] [net_guide_list $net]
    }
}
route_setup
write_guides $out_dir/base.guide
read_guides $out_dir/base.guide
global_route -start_incremental

proc find_pin {block where inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_metal: $where: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_metal: $where: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    return $iterm
}

# A net named as INST/PIN is the net on that pin.
proc find_net {block where name} {
    if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
        set net [[find_pin $block $where $inst_name $pin_name] getNet]
        if {$net eq "NULL"} {
            error "eco_metal: $where: pin $name is on no net"
        }
        return $net
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {[$block findInst $name] ne "NULL"} {
            error "eco_metal: $where: new net $name has the name of a cell"
        }
        set net [odb::dbNet_create $block $name]
        puts "eco_metal: new net $name"
    }
    return $net
}

# Pins are checked after each change, since odb skips a change to a dont_touch cell or net with
# only a warning.
proc move_pin {iterm net where} {
    dict set ::changed_cells [[$iterm getInst] getName] [$iterm getInst]
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    if {[$iterm getNet] ne $net} {
        error "eco_metal: $where: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] could not be changed"
    }
}

set changed_cells {}
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# Net removals
foreach removal $removals {
    lassign $removal where name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: $where: no net $name to remove"
    }
    if {[llength [$net getBTerms]]} {
        error "eco_metal: $where: net $name reaches a port and cannot be removed"
    }
    foreach iterm [$net getITerms] {
        move_pin $iterm NULL $where
    }
    odb::dbNet_destroy $net
    dict unset touched $name
}

# Pin changes
foreach change $connects {
    lassign $change where inst_name pin_name name
    set iterm [find_pin $block $where $inst_name $pin_name]
    touch [$iterm getNet]
    set net [find_net $block $where $name]
    move_pin $iterm $net $where
    touch $net
}
foreach change $disconnects {
    lassign $change where inst_name pin_name
    set iterm [find_pin $block $where $inst_name $pin_name]
    touch [$iterm getNet]
    move_pin $iterm NULL $where
}

set used {}
foreach gate $gates {
    lassign $gate where function pins
    set candidates [spare_candidates $spares $function $used]
    if {![llength $candidates]} {
        error "eco_metal: $where: no free spare of function $function is left"
    }

    set nets {}
    dict for {pin name} $pins {
        lappend nets [find_net $block $where $name]
    }
    set target [pins_centre $nets]
    if {$target eq ""} {
        error "eco_metal: $where: the nets of the $function gate have no pins to place it near"
    }
    lassign $target target_x target_y
    set best ""
    set best_distance 0
    foreach inst $candidates {
        lassign [box_centre [$inst getBBox]] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    dict set used [$best getName] $where

    # Combinational spares and their tie nets carry dont_touch, which odb would hold against the
    # changes. It is cleared on the spare for good, and on each tie net while its pins change.
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            move_pin $iterm NULL $where
            touch $net
            if {$held && [llength [$net getITerms]] > 1} {
                $net setDoNotTouch 1
            }
        }
    }
    foreach pin [dict keys $pins] net $nets {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_metal: $where: spare [$best getName] ([[$best getMaster] getName]) has no pin $pin"
        }
        move_pin $iterm $net $where
        touch $net
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_metal: $where: input [$best getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    puts [format "eco_metal: %s: %s is %s at %.2f %.2f, %.1f um from its pins" $where $function [$best getName] \
        {*}[lmap value [$best getLocation] {expr {$value / double($dbu)}}] [expr {$best_distance / double($dbu)}]]
}

# Every changed net that has loads needs exactly one driver.
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
        error "eco_metal: net $name has $drivers drivers and $loads loads after the edit"
    }
}

# No input of a changed cell may be left open.
dict for {name inst} $changed_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_metal: input $name/[[$iterm getMTerm] getName] is open after the edit"
        }
    }
}
check_cells $block $base_places "after the edit"

# Routing
proc routed_length {nets} {
    set names {}
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        return 0.0
    }
    utl::teeStringBegin
    report_wire_length -net $names -detailed_route
    set log [utl::teeStringEnd]
    set lengths [regexp -all -inline {detailed route wire length: ([0-9.]+)um} $log]
    if {[llength $lengths] != 2 * [llength $names]} {
        error "eco_metal: wire lengths of [llength $names] nets read as [expr {[llength $lengths] / 2}]"
    }
    set total 0.0
    foreach {match length} $lengths {
        set total [expr {$total + $length}]
    }
    return $total
}

set length_before [routed_length $touched]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -verbose
set restored 0
dict for {name guides} $guides_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [net_guide_list $net] ne $guides} {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach guide $guides {
            lassign $guide layer via x0 y0 x1 y1
            set layer [[ord::get_db_tech] findLayer $layer]
            set via [expr {$via eq "" ? $layer : [[ord::get_db_tech] findLayer $via]}]
            odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr restored
    }
}
puts "eco_metal: [dict size $touched] nets routed again, $restored untouched nets given back their guides"
# A net that the global router leaves without guides gets them over its pins on every routing layer,
# one routing cell wider all round, as in the ECO round.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set die [$block getDieArea]
set unguided 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]]} {
        continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr unguided
}
puts "eco_metal: $unguided nets without global route guides get guides over their pins"

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
utl::teeStringBegin
detailed_route -output_drc $out_dir/eco_metal_drc.rpt -droute_end_iter 10 -verbose 1
set log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
set violations [expr {[llength $counts] ? [lindex $counts end] : -1}]
set antennas [check_antennas]

set length_after [routed_length $touched]
set open_nets {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
puts [format "eco_metal: %d nets routed again, %.1f um of wire before, %.1f um after" [dict size $touched] \
    $length_before $length_after]
puts "eco_metal: spares used: [join [lsort [dict keys $used]] {, }]"
puts "eco_metal: $violations routing violations, $antennas antenna violations (base $antennas_before)"
check_cells $block $base_places "after routing"

# A failed route is saved for inspection, away from the views that sign-off reads.
if {$violations != 0 || $antennas > $antennas_before || [llength $open_nets]} {
    write_db $out_dir/eco_metal_failed.odb
    error "eco_metal: routing left $violations violations, $antennas antenna violations and\
        [llength $open_nets] unrouted nets ([lrange $open_nets 0 9])"
}

# Views, as the final stage writes them
write_db $final_dir/dmc_top.odb
write_def $final_dir/dmc_top.def
write_verilog -remove_cells [concat $fill_masters] $final_dir/dmc_top.v
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final_dir/dmc_top.spef
foreach {corner scale} $::env(ECO_SPEF_SCALES) {
    set copy $final_dir/dmc_top_$corner.spef
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $final_dir/dmc_top.spef > $copy
    if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $copy}]} {
        error "eco_metal: $final_dir/dmc_top.spef has no capacitance unit of 1 PF to scale"
    }
}

# Timing of the result
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/dmc_top_$corner.spef
}
puts [format "eco_metal: after, setup %.3f ns, hold %.3f ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach name [lsort [dict keys $used]] {
    foreach pin [get_pins -quiet $name/*] {
        if {[get_property $pin direction] eq "output"} {
            puts [format "eco_metal: %s, setup %s ns, hold %s ns" [get_full_name $pin] \
                [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
}
