# Pin access of the turned SRAMs
# The upright SRAMs' signal pins sit on the channel edge as small Metal2 squares, which only short
# wrong-way stubs or vias up to Metal3 can reach. The router's pin access must find a point on
# every pin before anything is routed. Its own counts are read back from the log, since
# OpenROAD's Tcl cannot list a macro pin's access points.
source [file join [file dirname [info script]] setup.tcl]

load_stage detail

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
utl::teeStringBegin
pin_access
set log [utl::teeStringEnd]

set counts {}
foreach name {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp stdCellPinNoAp stdCellPinCnt} {
    if {![regexp "#$name *= *(\[0-9\]+)" $log -> value]} {
        error "pin access: the router printed no count of $name"
    }
    dict set counts $name $value
}
set unreachable [regexp -all -inline {No access point for \S+} $log]

set report [open $flow_out/pin_access.rpt w]
puts $report "dmc pin access on the placed database, SRAMs turned R90 and MXR90"
dict for {name value} $counts {
    puts $report [format "%-20s %8d" $name $value]
}
foreach line $unreachable {
    puts $report $line
}
close $report

if {[dict get $counts macroNoAp] || [dict get $counts stdCellPinNoAp] || [llength $unreachable]} {
    error "pin access: [dict get $counts macroNoAp] SRAM pins and [dict get $counts stdCellPinNoAp] cell pins without an access point"
}
