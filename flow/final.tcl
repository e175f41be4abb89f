# Final views of dmc from the database after the ECO round
source [file join [file dirname [info script]] setup.tcl]

load_stage eco
set final_dir $flow_out/final
file mkdir $final_dir

# A Verilog netlist cannot give a cell and a net one name.
set inst_names {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set inst_names [$inst getName] 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $inst_names [$net getName]]} {
        error "final: net and instance share the name [$net getName]"
    }
}

write_db $final_dir/dmc_top.odb
write_def $final_dir/dmc_top.def
write_verilog -remove_cells [concat $fill_masters] $final_dir/dmc_top.v

# Parasitics
# The kit's extraction rules hold one corner, so one SPEF serves every timing corner.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $final_dir/dmc_top.spef
if {![file exists $final_dir/dmc_top.spef]} {
    error "final: no SPEF was written, so the design has no extracted parasitics"
}
