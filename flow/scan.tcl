# Scan replacement of dmc's registers
# The swap is made in odb rather than by scan_replace, which crashes on IHP once the grid is built
# and would also take the clock muxes' own registers. SCD stays open until the chains are
# stitched after global placement.
source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

set block [ord::get_db_block]
set scan_db [[ord::get_db] findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
set kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_replaced_master} {
        continue
    }
    if {[is_source_clocked $inst]} {
        incr kept
        continue
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_db $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}
puts "scan: $replaced registers replaced by $scan_master, $kept source-clocked registers kept"

save_stage scan
