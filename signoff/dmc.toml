# Sign-off configuration of the block dmc
include = "signoff/dmc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "safe"
sdc = ["constraints/safe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The flow's output folder; a run from another folder passes -D flow=PATH.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final/dmc_top.odb"
gds = "$flow/final/dmc_top.gds"

# Scan chains are stitched after placement, so the ports exist in the RTL only as ties.
[[inserted]]
ports = ["scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Power from the sustained read stream, from its first request to its last response
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Outline fixed at RTL freeze: 2262.24 by 1508.22 um
[[goal]]
figure = "die_area_um2"
max = 3412000
