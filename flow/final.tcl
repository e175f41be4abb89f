# Final views of dmc from the database after the ECO round and the skew stage
source [file join [file dirname [info script]] setup.tcl]

load_stage skew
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

# Nets of output bus ports
# A net that a port names after itself, such as phy_wdata[30], has inner nodes in the SPEF
# (phy_wdata[30]:10), and a coupling capacitance from another net to such a node is read as a pin
# that does not exist (STA-1652), so 253 port nets had no or partial parasitics (runs r09). Each
# output bus port's net gets a name of its own (phy_wdata_30_port), which the netlist joins to the
# port with an assign. Input ports keep theirs: renamed, the netlist's assigns ran from the net to
# the input port, and the final netlist failed the bench (r09, scratch folder r09x).
set renamed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"
        || [$net getName] ne [$bterm getName] || ![string match {*\[*} [$net getName]]} {
        continue
    }
    set name "[string map {[ _ ] _} [$net getName]]port"
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "final: the name $name for the net of port [$bterm getName] is taken"
    }
    $net rename $name
    incr renamed
}
puts "final: $renamed nets of output bus ports renamed"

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
