# Rebuffer chains
# repair_timing can string dozens of rebuffer cells one behind the other, each driving only the
# next, on a side branch of a net, and then fails on the path through them. A cell that drives a
# single rebuffer cell, or is driven by one while driving a single load, is part of such a chain.
# Chains of three or more are removed.
proc rebuffer_chains {} {
    set block [ord::get_db_block]
    set chained {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        set in [[$inst findITerm A] getNet]
        if {$out eq "NULL" || $in eq "NULL"} {
            continue
        }
        set loads [llength [$out getITerms]]
        set driver [$in getFirstOutput]
        set from_rebuffer [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        set to_rebuffer 0
        if {$loads == 2} {
            foreach iterm [$out getITerms] {
                if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                    set to_rebuffer 1
                }
            }
        }
        if {$from_rebuffer || $to_rebuffer} {
            dict set chained [$inst getName] [list $from_rebuffer $to_rebuffer]
        }
    }
    # Chain lengths: follow each chain from its head
    set removed {}
    dict for {name flags} $chained {
        if {[lindex $flags 0]} {
            continue
        }
        set members [list $name]
        set inst [$block findInst $name]
        while {1} {
            set next ""
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                set candidate [$iterm getInst]
                if {[$iterm isInputSignal] && [dict exists $chained [$candidate getName]]} {
                    set next $candidate
                }
            }
            if {$next eq "" || [llength [[[$inst findITerm X] getNet] getITerms]] != 2} {
                break
            }
            lappend members [$next getName]
            set inst $next
        }
        if {[llength $members] >= 3} {
            lappend removed {*}$members
        }
    }
    return $removed
}

proc remove_rebuffer_chains {} {
    set names [rebuffer_chains]
    puts "chains: [llength $names] rebuffer cells in chains of three or more"
    # remove_buffers with no argument would strip every buffer, the clock tree too.
    if {[llength $names]} {
        remove_buffers {*}$names
    }
}
