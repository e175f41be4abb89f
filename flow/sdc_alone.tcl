# Hand-off SDC of one mode, read with the hand-off netlist, the slow corner's SPEF and the kit's
# slow Liberty alone
set views_dir $::env(VIEWS)
set sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Each step's messages are caught, and any warning or error among them fails the check.
set faults 0
proc checked {step script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    foreach line [split $output \n] {
        if {[regexp {^(Warning|Error)} $line]} {
            incr ::faults
        }
    }
    if {$failed} {
        puts "Error: $message"
        incr ::faults
    }
    puts "sdc_alone: $step done, $::faults faults so far"
}

# A view that sources a file needs more than the views.
set stream [open $sdc]
set text [read $stream]
close $stream
foreach line [regexp -all -inline -line {^\s*source\s.*$} $text] {
    puts "Error: $sdc sources a file: $line"
    incr faults
}

checked liberty {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_kit/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
}
checked netlist {
    read_verilog $views_dir/dmc_top.v
    link_design dmc_top
}
checked parasitics {
    read_spef $views_dir/dmc_top_slow.spef
}
checked sdc {
    read_sdc $sdc
}
checked timing {
    puts "clocks: [llength [all_clocks]]"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

if {$faults} {
    puts "sdc_alone: FAIL $sdc: $faults warnings or errors"
    exit 1
}
puts "sdc_alone: PASS $sdc"
