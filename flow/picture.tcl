# Outlines of every placed instance of a saved stage, grouped by unit, for the layout picture
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(PICTURE_STAGE)
read_views
read_db $flow_out/$stage.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $flow_out/$stage.boxes w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match "*fill*" [$master getName]]} {
        continue
    }
    set name [$inst getName]
    if {[$master isBlock]} {
        set group sram
    } elseif {[regexp {^u_port([0-3])} $name -> port]} {
        set group port$port
    } elseif {[regexp {^u_(core_clock|mem_clock)|^clk|^cts} $name]} {
        set group clock
    } elseif {[regexp {^u_(sched|refresh|phy_if|mem_link|mem_reset)} $name]} {
        set group memory
    } elseif {[regexp {^u_(wbuf|rbuf|cmd_fifo)} $name]} {
        set group buffer
    } else {
        set group core
    }
    set box [$inst getBBox]
    puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $out
