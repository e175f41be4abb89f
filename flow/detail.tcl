# Detailed placement of dmc
source [file join [file dirname [info script]] setup.tcl]

load_stage repair

# Legalization
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
report_design_area

save_stage detail
