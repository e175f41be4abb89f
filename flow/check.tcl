# Constraint, macro and supply checks of the placed dmc, for one mode
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(MODE)
load_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# Constraints read cleanly and time every endpoint
utl::teeStringBegin
read_sdc $project_dir/constraints/$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
    if {[string match *WARNING* $line] || [string match *Error* $line]} {
        lappend failures "constraints: $line"
    }
}

# The spare flops have their clock pins tied low on purpose, so those pins are dropped from the
# list of unclocked pins, and its count line with them when nothing else is listed.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
set spare_clocks 0
set setup_lines {}
foreach line [split $setup_log \n] {
    set pin_name [string trim $line]
    if {$pin_name eq ""} {
        continue
    }
    if {[regexp {^(spare_c[0-9]+_dfrbp_[0-9]+)/CLK$} $pin_name -> spare]} {
        set net [[[$block findInst $spare] findITerm CLK] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            incr spare_clocks
            continue
        }
    }
    lappend setup_lines $line
}
foreach line $setup_lines {
    if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clocks} {
        continue
    }
    lappend failures "timing setup: $line"
}
puts "check: $spare_clocks spare flop clock pins tied low"

# Macros inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps $other"
        }
    }
    lappend boxes $name $box
}

# Every supply pin on its net, and both grids whole
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Before legalization the cells sit off their rails, so only the grid itself is traced then. The
# SRAMs' own supply pins are traced when the grid is built.
set grid_scope [expr {$::env(CHECK_STAGE) eq "detail" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        lappend failures "supply: $net $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] {
        puts "check: $failure"
    }
    error "check: [llength $failures] failures in mode $mode"
}
puts "check: mode $mode clean"
