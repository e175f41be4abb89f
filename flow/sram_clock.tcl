# Core clock arrivals and the SRAM clock chain, for the tree stage and the ECO round

# Clock pins of the core side's SRAMs: port A of the write buffers, port B of the read buffers
proc sram_clock_pins {} {
    global sram_master
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set side [expr {[string match rb* [$inst getName]] ? "B_CLK" : "A_CLK"}]
            lappend pins [$inst findITerm $side]
        }
    }
    return $pins
}

proc core_register_names {} {
    set names {}
    foreach inst [dict get [register_domains sg13g2_sdfrbp_*] core] {
        dict set names [string map {\\ {}} [$inst getName]] 1
    }
    return $names
}

# Earliest and latest arrival at the core registers and at the SRAM clock pins, slow corner (ns)
proc core_clock_arrivals {sram_clock_pins core_registers} {
    set sram_names {}
    foreach iterm $sram_clock_pins {
        lappend sram_names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set registers {}
    set srams {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core_src] {
        set arrival [expr {[dict get $corners slow] * 1e9}]
        set name [string map {\\ {}} [get_full_name $pin]]
        if {$name in $sram_names} {
            lappend srams $arrival
        } elseif {[dict exists $core_registers [string range $name 0 [string last / $name]-1]]} {
            lappend registers $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
}

proc core_skew {arrivals} {
    lassign $arrivals register_earliest register_latest sram_earliest sram_latest
    return [expr {max($register_latest, $sram_latest) - min($register_earliest, $sram_earliest)}]
}

# Delay buffers that the tree builder put between the core tree and the SRAM clock pins, from the
# top down
proc sram_clock_chain {sram_clock_pins} {
    set chain {}
    set iterm [lindex $sram_clock_pins 0]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} {
            break
        }
        if {[string match delaybuf_* [$inst getName]]} {
            set chain [linsert $chain 0 $inst]
        }
        set iterm [$inst findITerm A]
    }
    if {![llength $chain]} {
        error "sram clock: no delay chain above [[lindex $sram_clock_pins 0] getName]"
    }
    return $chain
}

proc chain_buffer_delay {inst} {
    set delays {}
    foreach pin {A X} {
        set vertex [lindex [[get_pins [$inst getName]/$pin] vertices] 0]
        lappend delays [dict get [::clock_arrival::at_vertex $vertex rise] clk_core_src slow]
    }
    return [expr {([lindex $delays 1] - [lindex $delays 0]) * 1e9}]
}
