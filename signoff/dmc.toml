# Sign-off configuration of the block dmc
include = "signoff/dmc.limits.toml"
design = "design.json"
# About 60,000 instances with eight SRAMs: every tool gets four times its usual time.
patience = 4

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

# Clock-domain crossings and asynchronous inputs, as the specification's crossing section lists them
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
reason = "asynchronous reset pins; each reaches only reset synchronizers, asserted at once and released through two stages in every clock it resets"

[[crossing]]
scheme = "synchroniser"
from = ["safe_sel_core", "safe_sel_mem"]
reason = "asynchronous clock-select pins, synchronized into their domain before the switch handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_cmd_fifo.rd_bin[3]",
        "u_wbuf.done_gray", "u_wbuf.done_bin[5]", "u_wbuf.done_bin[11]", "u_wbuf.done_bin[17]", "u_wbuf.done_bin[23]",
        "u_rbuf.fill_gray", "u_rbuf.fill_bin[5]", "u_rbuf.fill_bin[11]", "u_rbuf.fill_bin[17]", "u_rbuf.fill_bin[23]"]
reason = "Gray pointers of the command FIFO and of the buffer slots (one 6-bit pointer for each port); synthesis merges each pointer's top Gray bit with the equal top bit of its binary count, so only those top bits go by the binary register's name"

[[crossing]]
scheme = "synchroniser"
from = ["core_link_state", "mem_link_state"]
reason = "link state between the domains, two bits that change one at a time"

[[crossing]]
scheme = "synchroniser"
from = ["safe_active_core", "safe_active_mem", "u_core_clock.fast_chain.q", "u_mem_clock.fast_chain.q"]
reason = "root mux enables sampled back by the root as the mux status"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.storage"]
reason = "command FIFO words, read through the memory side's read pointer only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["u_core_clock.gate_clear_sync.rst_sync_n", "u_mem_clock.gate_clear_sync.rst_sync_n"]
reason = "clear of a fast gate latch from a clk_safe synchronizer of the reset; it acts once the reset has been low for two clk_safe edges, by which time a running fast source has closed the latch at its own falling edge, so it matters only for a source that has stopped (specification, clocking section)"

# Structure
[[allow]]
what = "latch"
names = ["u_core_clock.fast_gate.enable_latch", "u_core_clock.safe_gate.enable_latch", "u_mem_clock.fast_gate.enable_latch", "u_mem_clock.safe_gate.enable_latch"]
reason = "gate latches of the glitch-free root muxes, open while their source clock is low, so that a gate changes only between pulses"

[[allow]]
what = "constant_output"
names = ["phy_cke", "phy_cs_n"]
reason = "the interface holds clock enable at 1 (no power-down) and serves one rank, so chip select is low in every command, NOP included"
