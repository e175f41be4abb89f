# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r08](runs/r08-routed.png)

*Cells of the routed database of r08, by unit: ports 0 to 3 red, orange, green and purple, other core logic
blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs grey.*

**Status: not signed off.** The RTL is frozen (see below). The flow runs from synthesis through
clock trees, global and detailed routing to the final views and the GDS, and the whole sign-off
has run once on a routed database (r08, verdict SIGNOFF FAIL, 21 checks passed). That run was made
on the detailed-routing database, because the ECO stage stops in detailed routing, so `make
signoff` has not run to its end and no run is recorded in runs/signoff.csv.

## Targets and results

Figures come from the runs named, on the commits given in runs/runs.rst. Bench, coverage and
mutant figures are from this commit. The r08 figures are sign-off's own, on the routed database
before the ECO round, with parasitics extracted from it.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | bench `workload`, r08 |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Bench, coverage and mutants | 11 runs pass, lines 98.8%, branches 98.6%, mutants pass with 4 survivors; gate-level runs of the synthesized and final netlists pass | r08 (`bench`, `coverage`, `mutants`, `gatesim`) |
| Final netlist equal to the synthesized one and to the RTL | equiv and rtl pass | r08 |
| Setup slack at the slow corner, every mode | -7.127 ns in func, 1,277 endpoints, on nets detoured around the SRAM band | r08 |
| Hold slack, every mode and corner | -0.054 to -0.070 ns at SRAM inputs; -0.091 ns output hold on 29 PHY outputs in shift | r08 |
| Clock insertion at most 2.7 ns, func and safe | func 2.246 ns core, 2.046 ns memory; safe 2.376 ns core, 2.367 ns memory (routed, extracted) | r08 (flow's clock script) |
| Skew within each domain at most 0.6 ns | core 0.294 ns, memory 0.356 ns (routed, extracted) | r08 |
| Starting utilization 53%, 1.5:1 outline | 53.1%, 2262.24 x 1508.22 um die (3,411,956 um²) | r03 |
| Cells, at most 60,000 (planned about 30,000) | 42,935 synthesized | r08 |
| Routing without shorts or spacing faults | 465 shorts and 11 spacing faults on Metal5 over the SRAMs | r08 |
| DRC and LVS clean | NWell and pSD faults where cells abut the SRAMs' pin edges, 19 Metal5 faults; LVS 101 shorts and 740 edge faults | r08 |
| Static IR drop at most 3% per rail | not measured: power stops on 300 port nets whose parasitics do not attach | r08 |
| Sign-off in func, safe and shift | SIGNOFF FAIL, 21 checks pass, 9 fail (all listed in signoff/pending) | r08 |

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
- Global routing converges with OpenROAD's second global router (wire overflow 442 left to the
  detailed router); the first did not over the turned SRAMs (r05, r08).
- Clock trees: insertion and skew meet 2.7 ns and 0.6 ns in func and safe on the routed,
  extracted design (r08), which closes the safe-mode miss seen with placement parasitics.
- Setup after the clock tree is met (+0.04 ns, placement parasitics) once the rebuffer chains that
  the setup repair strings are taken out (r08).
- In the one complete sign-off run (r08): lock, design, bench, coverage, mutants, gatesim on both
  netlists, size, equiv, rtl, structure, crossings (every crossing listed with its scheme),
  placement, macros, grid, antenna, corners, clocks, sdc, constrained, exceptions and goals pass.
- The scan-shift simulation traces and shifts all eight chains of a gate netlist (six core chains
  of 1,460 registers, two memory chains of 558) and fails on a cut chain and on a held scan
  enable (`make scan-shift`, `make scan-shift-broken`). It passes on the routed netlist of r08
  (65 to 968 bits compared a chain, no mismatch).
- The clock script's reports of r08's routed database are within 2.7 ns and 0.6 ns in every mode
  at the slow, typical and fast corners (runs/r08-first-routing.rst).

Open (each stands in signoff/pending):
- Metal5 over the SRAMs: detailed routing ends with 1,095 violations there, and sign-off finds 465
  shorts, most against the Metal5 pads of the SRAM supply via stacks, which close four tenths of
  Metal5 at every strap column. The same crowding makes the router detour nets around the SRAM
  band, which gives the setup (-7.1 ns), slew and capacitance misses (r08).
- The SRAMs' pin edges have no halo, so rows run up to the macro: LVS edge faults on the rails and
  the NWell and pSD DRC faults (r08).
- 300 output ports that also feed internal pins have no buffer of their own; their parasitics do
  not attach, and power and drop stop on them (r08).
- Hold at SRAM inputs (-0.07 ns) and output hold in shift (-0.09 ns) (r08).
- The ECO round does not finish. Its detailed routing refused the router's own wires read back
  (DRT-1010) until every SRAM and port net was unrouted, and then counted over 900,000 violations
  in its first iterations and was stopped (r08). So `make signoff` has not run to its end and no
  run is recorded.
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
