# Electrical and setup repair of dmc on placement parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] chains.tcl]

load_stage stitch
source $platform/setRC.tcl
read_sdc $project_dir/constraints/flow.sdc
set_dont_use [get_lib_cells $repair_dont_use]

# Output buffers
# Each output port gets a buffer and a net of its own. The response registers drive their port and
# the next scan register on one net, and the timer could not attach the extracted parasitics of
# such nets to the port (STA-1652 on 300 nets), which stopped the parasitics, power and drop
# checks (runs r08).
buffer_ports -outputs -buffer_cell sg13g2_buf_2

# Input buffers
# Sign-off asks for a buffer between every switching port and the logic; 77 input ports met logic
# directly (r09).
buffer_ports -inputs -buffer_cell sg13g2_buf_2

# Electrical repair
# Buffers the high-fanout nets (resets, scan enable, the scan chains' long hops) and the long wires,
# and fixes slew and capacitance to the kit's limits. Clock nets are left to the tree.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Setup repair
# The repair works on legal positions, so that the detailed placement after it moves only the cells
# that it resized or added. Hold waits for the clock tree.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -verbose
remove_rebuffer_chains
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage repair
