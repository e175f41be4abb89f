# Delays of a routed dmc database at one corner, for the mode-switch simulation of its netlist
# Usage: openroad -no_init -exit write_sdf.tcl with SDF_DB, SDF_SPEF, SDF_CORNER and SDF_OUT set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set_thread_count 4

set corner_files {
    slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $::env(SDF_CORNER)] cell_corner sram_corner
read_liberty $platform/lib/sg13g2_$cell_corner.lib
read_liberty $sram_kit/lib/${sram_master}_$sram_corner.lib

read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# No mode constraints are read, because their case analysis and disabled arcs would leave the
# gates of the idle source without delays. Only the port drive and loads of the constraints apply.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports -filter "direction == output" phy_*]
set_load 0.010 [get_ports -filter "direction == output" {p0_* p1_* p2_* p3_* scan_* safe_active_*}]

write_sdf -divider . -digits 4 -include_typ $::env(SDF_OUT)
