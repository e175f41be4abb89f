# Electrical repair and detailed placement of dmc
source [file join [file dirname [info script]] setup.tcl]

load_stage stitch
source $platform/setRC.tcl
read_sdc $project_dir/constraints/flow.sdc

# Repair
# Buffers the high-fanout nets (resets, scan enable, the scan chains' long hops) and fixes slew and
# capacitance to the kit's limits. Clock nets are left to the tree.
estimate_parasitics -placement
repair_design

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area

save_stage detail
