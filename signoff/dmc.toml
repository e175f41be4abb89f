# Sign-off configuration of the block dmc
include = "signoff/dmc.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
