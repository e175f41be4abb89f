# Clock report of the routed dmc in one mode and corner: insertion from the clock pin through the
# root mux to each register, and skew within each domain, with extracted parasitics
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $flow_out/clock
file mkdir $report_dir

# One corner a session, so that no figure mixes corners
set corner_files {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_corner sram_corner
define_corners $corner
read_liberty $platform/lib/sg13g2_$cell_corner.lib
read_liberty $sram_kit/lib/${sram_master}_$sram_corner.lib
# A stage before the final one can be read with placement parasitics, to judge a tree early.
if {[info exists ::env(CLOCK_STAGE)]} {
    read_db $flow_out/$::env(CLOCK_STAGE).odb
    source $platform/setRC.tcl
    source $flow_dir/layer_rc.tcl
    set parasitics "placement estimates"
} else {
    read_db $flow_out/final/dmc_top.odb
    # The corner's copy of the extraction, with the sign-off's capacitance scale (flow.mk)
    read_spef $flow_out/final/dmc_top_$corner.spef
    set parasitics "extracted parasitics, $corner capacitance"
}
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_STAGE)]} {
    estimate_parasitics -placement
}

set domain_registers [register_domains sg13g2_sdfrbp_*]
set root_muxes {core u_core_clock.root_mux memory u_mem_clock.root_mux}
set latencies [::clock_arrival::latencies]

set report [open $report_dir/clock_${mode}_$corner.rpt w]
puts $report "dmc clock tree, mode $mode, corner $corner, $parasitics (ns)"
puts $report [format "%-8s %-14s %9s %7s %7s %7s %7s %7s %9s %9s %9s" domain clock registers to_mux min mean max skew \
    sram_min sram_max skew_all]
set failures {}
foreach domain {core memory} {
    set by_name {}
    set clock ""
    dict for {clock_name pins} $latencies {
        dict for {register corners} $pins {
            dict set by_name [string map {\\ {}} [get_full_name [$register instance]]] \
                [list $clock_name [dict get $corners $corner]]
        }
    }
    set values {}
    foreach inst [dict get $domain_registers $domain] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $by_name $name]} {
            lassign [dict get $by_name $name] clock latency
            lappend values [expr {$latency * 1e9}]
        }
    }
    if {![llength $values]} {
        error "clock: no clocked register found in the $domain domain in mode $mode"
    }
    set mux_out [lindex [[get_pins [dict get $root_muxes $domain]/X] vertices] 0]
    set to_mux [expr {[dict get [::clock_arrival::at_vertex $mux_out rise] $clock $corner] * 1e9}]
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set insertion [lindex $values end]
    set skew [expr {[lindex $values end] - [lindex $values 0]}]

    # SRAM clock pins of the domain, which the tree puts ahead of the registers on the core side
    set sram_values {}
    dict for {pin corners} [dict get $latencies $clock] {
        set name [get_full_name $pin]
        foreach pattern [dict get {core {rb*/B_CLK wb*/A_CLK} memory {rb*/A_CLK wb*/B_CLK}} $domain] {
            if {[string match $pattern $name]} {
                lappend sram_values [expr {[dict get $corners $corner] * 1e9}]
            }
        }
    }
    if {[llength $sram_values] != 8} {
        error "clock: [llength $sram_values] SRAM clock pins found in the $domain domain in mode $mode, not 8"
    }
    set sram_values [lsort -real $sram_values]
    set all_values [lsort -real [concat $values $sram_values]]
    set skew_all [expr {[lindex $all_values end] - [lindex $all_values 0]}]
    set insertion [lindex $all_values end]
    puts $report [format "%-8s %-14s %9d %7.3f %7.3f %7.3f %7.3f %7.3f %9.3f %9.3f %9.3f" $domain $clock \
        [llength $values] $to_mux [lindex $values 0] $mean $insertion $skew [lindex $sram_values 0] \
        [lindex $sram_values end] $skew_all]

    # Limits: 2.7 ns of insertion at the slow corner in the rate modes, 0.6 ns of skew everywhere
    if {$corner eq "slow" && $mode in {func safe} && $insertion > 2.7} {
        lappend failures [format "%s insertion %.3f ns over 2.7 ns" $domain $insertion]
    }
    if {$skew_all > 0.6} {
        lappend failures [format "%s skew %.3f ns over 0.6 ns, SRAM clock pins counted" $domain $skew_all]
    }
}

# Registers on branch nets
# A register clock pin must sit on a leaf net. One on a net that also drives tree buffers sees
# that net's whole wire and the buffers' inputs, and read 482 ps of slew at the typical corner
# (r09). A tree buffer here is a buffer or inverter whose output drives a load, so the builder's
# dummy loads do not count.
set register_nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
        dict lappend register_nets $net [get_full_name $pin]
    }
}
set branch_pins 0
dict for {net pins} $register_nets {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
                lappend buffers [$inst getName]
            }
        }
    }
    if {[llength $buffers]} {
        foreach pin $pins {
            lappend failures "register clock pin $pin on net [$net getName], which drives [llength $buffers] tree buffers"
            incr branch_pins
        }
    }
}
puts $report "registers on nets that drive tree buffers: $branch_pins"
close $report
report_clock_skew -digits 3 > $report_dir/clock_skew_${mode}_$corner.rpt

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock: $mode $corner: $failure"
    }
    exit 1
}
puts "clock: $mode $corner: within limits"
