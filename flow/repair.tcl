# Electrical and setup repair of dmc on placement parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

load_stage stitch
source $platform/setRC.tcl
source $flow_dir/layer_rc.tcl
read_sdc $project_dir/constraints/flow.sdc
set_dont_use [get_lib_cells $repair_dont_use]

# Output buffers
# Each output port gets a buffer and a net of its own. The response registers drive their port and
# the next scan register on one net, and the timer could not attach the extracted parasitics of
# such nets to the port (STA-1652 on 300 nets), which stopped the parasitics, power and drop
# checks (runs r08).
buffer_ports -outputs -buffer_cell sg13g2_buf_2

# Input buffers
# Sign-off asks for a buffer between every switching port and the logic; 77 input ports met logic
# directly (r09).
buffer_ports -inputs -buffer_cell sg13g2_buf_2

# SRAM pin buffers
# Each SRAM signal pin gets a buffer in the pin channel, just past the keep-out and level with the
# pin. Without them the read data pins drove up to 360 um of wire to the first repeater and
# carried up to 195 fF against the macro's 64 fF once extracted, and write data pins saw 0.69 ns
# edges against the macro's 0.60 ns (runs r09, r11). The buffers are kept through repair, whose
# unbuffering would put the long wires back on the pins. Clock pins are left to the tree, and pins
# on a tie cell or on no net need no buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers {output 0 input 0}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set direction output
        } elseif {[$iterm isInputSignal] && ![string match *CLK $pin]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set direction input
        } else {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set offset [expr {($halo_pin + 2.0) * $dbu}]
        set x [expr {$pin_x > $middle_x ? [$box xMax] + $offset : [$box xMin] - $offset - 2.0 * $dbu}]
        set name [string map {. _} [$inst getName]]_[string map {[ _ ] {}} $pin]_buffer
        set location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        if {$direction eq "output"} {
            insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 -location $location \
                -buffer_name $name -net_name ${name}_net
        } else {
            insert_buffer -net [$net getName] -load_pins [list [$inst getName]/$pin] -buffer_cell sg13g2_buf_2 \
                -location $location -buffer_name $name -net_name ${name}_net
        }
        set_dont_touch [get_cells $name]
        dict incr sram_buffers $direction
    }
}
puts "repair: [dict get $sram_buffers output] SRAM output and [dict get $sram_buffers input] SRAM input buffers"

# Electrical repair
# Buffers the high-fanout nets (resets, scan enable, the scan chains' long hops) and the long wires,
# and fixes slew and capacitance to the kit's limits. Clock nets are left to the tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Setup repair
# The repair works on legal positions, so that the detailed placement after it moves only the cells
# that it resized or added. Hold waits for the clock tree.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage repair
