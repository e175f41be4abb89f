# Hand-off views of the routed dmc, one view a session: LEF, a timing model for one mode and
# corner, or the SDC of one mode as the timer read it
source [file join [file dirname [info script]] setup.tcl]
set_thread_count 4

set view $::env(VIEW)
set views_dir $flow_out/views
file mkdir $views_dir

switch $view {
    lef {
        read_views
        read_db $flow_out/final/dmc_top.odb
        write_abstract_lef -bloat_occupied_layers $views_dir/dmc_top.lef
    }
    lib {
        # One corner a session. With several corners loaded, the fast model takes the slow
        # clock-to-output delays, which hides hold misses at the chip level.
        set mode $::env(MODE)
        set corner $::env(CORNER)
        set corner_files {
            slow {stdcell_slow_1p08V_125C slow_1p08V_125C}
            typ {stdcell_typ_1p20V_25C typ_1p20V_25C}
            fast {stdcell_fast_1p32V_m40C fast_1p32V_m55C}
        }
        lassign [dict get $corner_files $corner] cell_corner sram_corner
        define_corners $corner
        read_liberty $platform/lib/sg13g2_$cell_corner.lib
        read_liberty $sram_kit/lib/${sram_master}_$sram_corner.lib
        read_db $flow_out/final/dmc_top.odb

        # The corner's parasitics: the one extraction with the sign-off's capacitance scale of that
        # corner (flow.mk, SPEF_SCALE_*)
        read_spef $flow_out/final/dmc_top_$corner.spef

        # write_timing_model counts an input's driving cell into every arc from that input, the
        # clock pins' insertion included. The SDC's drivers are dropped, and the chip's timing
        # adds its own.
        rename set_driving_cell ""
        proc set_driving_cell {args} {}
        set ::clock_tree_built 1
        read_sdc $project_dir/constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name dmc_top_${mode}_$corner $views_dir/dmc_top_${mode}_$corner.lib
    }
    sdc {
        # One mode a session: clearing the database to read the next one crashed OpenROAD.
        # The port budgets take the register nearest the mean clock arrival, so the routed
        # parasitics are read before the SDC.
        set mode $::env(MODE)
        read_timing_views
        read_db $flow_out/final/dmc_top.odb
        read_spef $flow_out/final/dmc_top.spef
        set ::clock_tree_built 1
        read_sdc $project_dir/constraints/$mode.sdc
        write_sdc -no_timestamp $views_dir/dmc_top_$mode.sdc
    }
}
