# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Placed cells by unit around the eight SRAMs](runs/r03-placement.png)

*Placed design of run r03: ports 0 to 3 red, orange, green and purple, other core logic blue,
buffer control cyan, memory side brown, clock muxes pink, SRAMs grey.*

**Status: not signed off.** The design is at the trial-netlist stage: full-size RTL, testbench,
protocol models, constraints for the three modes and the flow through detailed placement. Clock
trees, routing, GDS and the full sign-off run come next.

## Targets and results

Figures come from the runs named, on the commits given in runs/runs.rst; bench figures are from
this commit. The last RTL change (credit reload and memory-reset failure marking) came after r03,
so its placed timing is not yet remeasured. Placed timing uses
estimated parasitics and ideal clocks, and insertion delays come from a trial clock tree, so both
are estimates until the routed runs.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | bench `workload` |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Setup slack at the slow corner, func and safe | core +0.142 ns, memory +0.295 ns, safe +2.62 ns (placed) | r03, 87d664e |
| Hold slack at the fast corner | -0.163 ns (placed, before hold repair) | r03 |
| Clock insertion at most 2.7 ns, func and safe | 2.37 to 3.72 ns mean to max (estimate) | r03 |
| Skew within each domain at most 0.6 ns | core 0.57 ns, memory 0.78 ns (estimate) | r03 |
| Starting utilization 53%, 1.5:1 outline | 53.1%, 2262.24 x 1508.22 um die | r03 |
| Cells, at most 60,000 (planned about 30,000) | 42,410 synthesized, 53,862 placed | r01, r03 |
| Static IR drop at most 3% per rail | not run yet | |
| Sign-off in func, safe and shift | not run yet (early sign-off passes) | r03 |

## What is closed and what is open

Closed in this state:
- The full-size RTL of every unit, with QUEUE_DEPTH 8 (r01).
- The specification, interface, integration notes and the review table (doc/).
- The Murphi models of the messages and the issue loop pass (`make model`), and their findings
  changed the crossing handshake.
- The clock mux unit test, the mode-switch test (two switches each way under traffic, every pulse
  at least half the faster period) and the four-state test pass.
- Placed setup timing is met in every mode (r03), pin access on the turned SRAMs passes, and the
  early sign-off and the floorplan check pass.

Open, each listed in signoff/pending or below:
- The bench found three design faults. Two are fixed: new budgets now wait for the next period
  boundary, and a write that completed before a memory reset keeps its OK response. One remains:
  a port holding credit is not served ahead of ports without credit, because the arbiter leaves
  the last granted port out of the next pick. The `config` run fails on it, and the mutant check
  cannot be scored until it passes (both in signoff/pending).
- After two memory resets close together, a complete write still gets an error if an earlier write
  failed by the first reset was incomplete. The interface asks for OK there; no run shows it yet.
- Survivor mutants of the read-pair arbiter priority and of an idle SRAM read enable remain; the
  second can change no output.
- The clock insertion and the memory skew estimates miss their targets, and hold is not repaired.
  Both are for the clock-tree stage.
- Clock trees, routing, GDS, hand-off views, coverage, scan-shift simulation and the whole sign-off
  run have not been run.
- The core side of the link does not wait for its own copies of the memory pointers to read zero
  (doc/spec.rst, Crossing handshake); no model or test checks that margin.
- The model's counterexamples still to become bench runs: a memory reset followed by a short core
  reset while the memory root switches, a core reset while the configuration replay is in the
  FIFO, and a CAS latency change that meets the refresh limit after PRECHARGE ALL.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`, for the layout picture) and, for `make model` only, rumur (Debian package `rumur`).
The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD platform files from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench models' self-test, the sign-off bench with mutants, the clock mux, four-state and
mode-switch tests, the flow through detailed placement with its checks in every mode, the early
sign-off on the placed database and the floorplan check, and ends with a line `N passed, N failed`.

| Target | What it does |
|---|---|
| `make bench` | sign-off bench on the RTL (`signoff run signoff/dmc.toml --only lock,design,bench`) |
| `make mutants` | bench and mutants |
| `make bench-models` | the bench's SDRAM and PHY models against bad inputs, vectors against the reference model |
| `make model` | Murphi protocol models (outside CI) |
| `make clock-mux-test`, `make modeswitch`, `make four-state` | the project's own simulations |
| `make synth`, `make place` | flow to the netlist, or to the placed database with timing reports |
| `make early` | early sign-off on the placed database |
| `make picture` | layout picture of the placed database |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `dmc_top` |
| `tb/`, `model/` | self-checking bench with its SDRAM and PHY models, Python reference model, Murphi models |
| `tests/` | mode-switch, clock mux and four-state simulations, floorplan check, CI steps |
| `constraints/` | one SDC per mode, plus the scan ports |
| `flow/` | the implementation flow, a small Tcl library driven by make |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, protocol models |
| `runs/` | table of runs and a record of each run that decided something |
