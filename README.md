# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Placed cells by unit around the eight SRAMs](runs/r05-clock-trees.png)

*Placed design with clock trees, run r05: ports 0 to 3 red, orange, green and purple, other core
logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs grey.*

**Status: not signed off.** The RTL is frozen (see below). The flow is written from synthesis
through clock trees, routing, an ECO stage and the GDS to the hand-off views, and has run through
the clock trees. Global routing does not converge yet, because the router finds too little
horizontal capacity over the SRAM columns (r04, r05), so no routed database, GDS or complete
sign-off run exists.

## Targets and results

Figures come from the runs named, on the commits given in runs/runs.rst. Bench, coverage and
mutant figures are from this commit. Placed timing uses estimated parasitics and ideal clocks, and
the clock figures of r05 and r06 use placement parasitics, so all are estimates until a routed run.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | bench `workload` |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Bench, coverage and mutants | 11 runs pass (about 20 s CPU), lines 98.8%, branches 98.6%, mutants pass; gate-level runs of the synthesized netlist pass | `make mutants`, sign-off `gatesim` |
| Setup slack at the slow corner, func and safe | core +0.117 ns, memory +0.302 ns, safe +2.58 ns (placed, ideal clocks) | r07, 114213f |
| Setup slack at the slow corner after the clock tree | -0.53 ns (placement parasitics, a chain of 22 rebuffer cells) | r05 |
| Hold slack at the fast corner | +0.05 ns after the tree (placement parasitics) | r05 |
| Clock insertion at most 2.7 ns, func and safe | func 2.63 ns core, 2.44 ns memory; safe 2.78 ns core, 2.90 ns memory (placement parasitics) | r06 |
| Skew within each domain at most 0.6 ns | core 0.49 ns, memory 0.56 ns (placement parasitics) | r05 |
| Starting utilization 53%, 1.5:1 outline | 53.1%, 2262.24 x 1508.22 um die (3,411,956 um²) | r03 |
| Cells, at most 60,000 (planned about 30,000) | 42,410 synthesized, 53,862 placed | r01, r03 |
| Global route without overflow | not converged; 3,062 on the placed database with every second SRAM via stack, all over the SRAMs | r05 |
| Static IR drop at most 3% per rail | not run yet | |
| Sign-off in func, safe and shift | not run yet (early sign-off passes) | r03 |

## What is closed and what is open

Closed in this state:
- The full-size RTL of every unit, with QUEUE_DEPTH 8 (r01).
- The specification, interface, integration notes and the review table (doc/).
- The Murphi models pass (`make model`), and each of their four counterexamples is repeated by a
  bench run (doc/models.rst).
- The bench passes all 11 runs, coverage reaches 98.8% of lines and 98.6% of branches, and the
  mutant check passes. CI runs all three.
- The clock mux unit test, the mode-switch test (two switches each way under traffic, every pulse
  at least half the faster period) and the four-state test pass.
- Placed setup timing of the final RTL is met in every mode (r07), pin access on the turned SRAMs passes, and the
  early sign-off and the floorplan check pass.
- Gate-level simulation of the synthesized netlist (the sign-off `gatesim` check, random start
  values) passes. Its first run found a one-clock lag in the arbiter's credit hold at a period
  boundary, which is fixed (the only RTL change after freeze, for that failing test), and a bench
  check whose aim rested on the start state, which now measures the refresh timer's phase. The
  final netlist's item cannot run without a routed database.
- The scan-shift simulation traces and shifts all eight chains of a gate netlist (six core chains
  of 1,460 registers, two memory chains of 558) and fails on a cut chain and on a held scan
  enable (`make scan-shift`, `make scan-shift-broken`). It has run on the placed netlist only.

Open:
- Global routing does not converge (r05). All of the first router's overflow lies over the SRAM
  columns, where it sees almost no horizontal capacity. The grid's via stacks explain half of it,
  and every second one is now taken out. OpenROAD's other global router (`-use_cugr`) routes the
  same clock-tree database in 15 s with a wire overflow of 325, its bottleneck at the north pin
  edge, which points at the first router's capacity model over the turned SRAMs (r05 record). The
  route stage has not yet been run with it.
- Clock insertion misses 2.7 ns by 0.15 ns in func and 0.42 ns in safe in r05 (placement
  parasitics). With the source nets' tree buffers replaced by a clk_safe trunk placed by script
  (r06, cts stage only), func is inside 2.7 ns (2.63 ns core, 2.44 ns memory) and safe misses by
  0.08 ns in the core domain and 0.20 ns in the memory domain. No routed run has this change yet.
- Setup after the clock tree fails by 0.53 ns on a chain of 22 rebuffer cells that the placement
  repair left on a side path. Taking such chains out made placed setup worse (r05), so it stays
  open.
- No run has reached detailed routing, so the routed figures, the clock reports per mode, the
  hand-off views and the whole sign-off have not run. `make signoff` from a clean checkout (r05)
  stopped in global routing. The targets for the later stages (route, ECO, final views, GDS,
  clock reports, views, scan shift on the final netlist) are written but have not run to the end.
- After two memory resets close together, a complete write still gets an error if an earlier write
  failed by the first reset was incomplete. The interface asks for OK there; no run shows it yet.
- Four mutants survive inside the check's bar: the read-pair arbiter's odd-port priority, an SRAM
  read enable held high (which can change no output), one bit of a port's next credit count, and
  the arbiter's credit-hold flag held high in its one-clock extension. They need better tests.
- The core side of the link does not wait for its own copies of the memory pointers to read zero
  (doc/spec.rst, Crossing handshake); no model or test checks that margin.

## RTL freeze

The RTL is frozen from this commit. The outline is fixed at 2262.24 by 1508.22 um, derived in
the specification (Floorplan), and stands as the goal `die_area_um2` in signoff/dmc.toml. From here
an RTL change needs a reason from a report, a review or a failing test.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`, for the layout picture) and, for `make model` only, rumur (Debian package `rumur`).
The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD platform files from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench models' self-test, the sign-off bench with coverage and mutants, the clock mux,
four-state and mode-switch tests, the flow through detailed placement with its checks in every mode, the early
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
| `make route`, `make final`, `make gds` | clock trees, routing and the ECO stage, the final database, netlist and SPEF, the GDS |
| `make clock-report` | insertion and skew per domain in every mode and corner of the routed design; fails over 2.7 ns or 0.6 ns |
| `make scan-shift`, `make scan-shift-broken` | shift through every scan chain of the final netlist, and its failure on two broken copies |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF, SDC for func, safe and shift |
| `make signoff` | the views, the project's own checks and `signoff run signoff/dmc.toml --record`; run it from a clean checkout |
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
