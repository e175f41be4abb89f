# Scan chains of dmc, stitched by location after global placement
source [file join [file dirname [info script]] setup.tcl]

load_stage place

set block [ord::get_db_block]

set registers [register_domains $scan_master]
set domain_count 0
foreach domain {core memory} {
    incr domain_count [llength [dict get $registers $domain]]
}
set scan_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_master} {
        incr scan_count
    }
}
if {$domain_count != $scan_count} {
    error "stitch: [expr {$scan_count - $domain_count}] scan registers reach no root mux"
}

# Segments
# A register whose output feeds nothing but the D pin of one register of its domain is kept right
# ahead of that register. Its SCD then shares the existing net, and a synchronizer's first stage
# never ends a chain, since its only load is the second stage.
proc build_segments {members} {
    set in_domain {}
    foreach inst $members {
        dict set in_domain $inst 1
    }
    set next {}
    set previous {}
    foreach inst $members {
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        set successor [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [dict exists $in_domain $successor] && $successor ne $inst} {
            dict set next $inst $successor
            dict set previous $successor $inst
        }
    }
    # Heads first, then whatever is left, which can only be rings of single-load registers, each
    # cut open where the scan reaches it.
    set segments {}
    set used {}
    foreach pass {heads rings} {
        foreach inst $members {
            if {[dict exists $used $inst] || ($pass eq "heads" && [dict exists $previous $inst])} {
                continue
            }
            set segment {}
            for {set member $inst} {$member ne "" && ![dict exists $used $member]} {} {
                lappend segment $member
                dict set used $member 1
                set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]
            }
            lappend segments $segment
        }
    }
    return $segments
}

# Chains by location
# The domain's segments are sorted by height and cut into bands of equal register count, one band
# a chain. Each chain runs east along the lower half of its band and back west along the upper
# half, so that both of its ends lie near the scan pins on the west edge.
proc segment_point {segment} {
    set box [[lindex $segment 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc order_chains {segments count} {
    set total 0
    set placed {}
    foreach segment $segments {
        lassign [segment_point $segment] x y
        lappend placed [list $x $y $segment]
        incr total [llength $segment]
    }
    set chains {}
    set band {}
    set sum 0
    foreach item [lsort -integer -index 1 $placed] {
        lappend band $item
        incr sum [llength [lindex $item 2]]
        if {[llength $chains] < $count - 1 && $sum >= $total * ([llength $chains] + 1) / double($count)} {
            lappend chains [snake $band]
            set band {}
        }
    }
    lappend chains [snake $band]
    return $chains
}

proc snake {band} {
    set half [expr {[llength $band] / 2}]
    set lower [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    set chain {}
    foreach item [concat $lower $upper] {
        lappend chain {*}[lindex $item 2]
    }
    return $chain
}

set chains {}
foreach {domain count} [list core $scan_chains_core memory $scan_chains_memory] {
    set segments [build_segments [dict get $registers $domain]]
    foreach chain [order_chains $segments $count] {
        lappend chains [list $domain $chain]
    }
}
if {[llength $chains] != $scan_chains_core + $scan_chains_memory} {
    error "stitch: [llength $chains] chains built"
}

# Stitching
# The scan outputs come from the RTL as buffers of a tie cell. Each buffer now takes the chain's
# last register instead, and the tie cell goes once it drives nothing.
set report [open $flow_out/scan_chains.txt w]
set index 0
foreach item $chains {
    lassign $item domain chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [[$out_net getFirstOutput] getInst]
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    puts "stitch: chain $index, $domain domain, [llength $chain] registers"
    incr index
}
close $report

save_stage stitch
