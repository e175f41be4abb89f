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

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log \n] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: $line"
    }
}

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
