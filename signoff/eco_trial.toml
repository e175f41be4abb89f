# Sign-off of the metal-only ECO trial (tests/cases/eco_trial_err_valid) on a released layout.
# Run with -D flow=FLOW/eco_metal/eco_trial_err_valid -D base=FLOW, where FLOW is the release's
# flow folder.
include = "signoff/dmc.toml"
name = "dmc-eco-trial"

[vars]
base = "build/flow"

[frozen]
start = "$base/final/dmc_top.odb"
keep = ["base_layers", "placement"]
reason = "a metal-only ECO, in which every cell, fill included, stays as the released layout has it"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
