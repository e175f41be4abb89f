# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r15](runs/r15-routed.png)

*Cells of the routed database of r15 after the ECO round, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: SIGNOFF PASS for `dmc` in func, safe and shift.** Release 1.0 is run r15: `make
signoff` built the flow, the views and the project's own checks from a checkout of commit
2647878 (folder `build/r15`), and the sign-off command ran at 1f458b3, which differs only in
signoff/pending (record runs/r15-corner-capacitance.rst, release note doc/release-1.0.rst). It
ended with SIGNOFF PASS, 28 checks passing, and wrote runs/signoff.csv. The project's
own checks in `make signoff` pass: the clock script in every mode and corner, the SDCs read back
alone, the scan shift of the final netlist, the four-state test and the crossing assertions. One
deliverable test does not pass: the mode-switch test on the final netlist fails its pulse limit on
every low pulse of the fast sources (duty-cycle distortion of the root mux path, below).

Since r13 the RTL changed once more, for timing: each port registers its write mask beside its
store and the pattern generator merges it one clock after the burst leaves, with the same FIFO
entries in the same clocks (design review F10). The tree step puts the core side's SRAM clocks
ahead of the registers (F11). The flow times every corner as the sign-off does, with the
capacitance of the extraction scaled by 1.12 at the slow corner and 0.88 at the fast one (F13),
keeps safe mode's hold on the crossings (F14), and its ECO round buffers nets that the router
takes round an SRAM column (F12). The bench's port and PHY checks now arm only after a reset has
been asserted, which ended the 16 of 180 random-start seeds that stopped 22 ns into `mem_reset`.
Bench, coverage and mutants pass (30 of 30, control 20 of 20, with the three extra runs; 90% and
85% by the design's own bench alone, which is what the sign-off counts at a release). CI passed
on b57a31b, whose flow is r15's, in 30 minutes on a machine shared with r15 (9 of 9 steps).

## Targets and results

Figures come from r15's sign-off (`build/signoff/dmc-r15`) unless the row names another run or
test; runs/runs.rst gives every run's commit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r15 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5, and the FIFO's write stream unchanged clock for clock by the mask register (14 bench runs) | port unit bench, commit f052118; r14 record |
| Bench, coverage and mutants | bench 17 of 17; lines 98.8%, branches 98.5%; mutants 30 of 30, control 20 of 20 with the extra runs (90% and 85% by the design's own bench alone); gate-level bench passes | r15 |
| Final netlist equal to the synthesized one | equiv passes | r15 |
| Setup slack at the slow corner, every mode | func +0.096 ns, safe +2.711 ns, shift +2.711 ns | r15 |
| Hold slack, every mode and corner | met everywhere, worst +0.105 ns (shift, fast) | r15 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.279 ns core, 2.101 ns memory; safe 2.398 ns core, 2.446 ns memory | r15 |
| Skew within each domain at most 0.6 ns (clock script, SRAM clock pins counted) | core 0.528 ns at the slow corner (registers alone 0.188 ns), 0.403 typical, 0.325 fast; memory 0.263 ns at most | r15 |
| Clock-pin slew (sign-off) at most 150 ps | clocks check passes | r15 |
| Slew, capacitance and fanout | electrical check passes | r15 |
| Starting utilization 53%, 1.5:1 outline | 53.2% at the floorplan, 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r15 |
| Cells, at most 60,000 (planned about 30,000) | 44,493 synthesized (sign-off's count) | r15 |
| Routing, DRC and LVS clean | routing, deck DRC and LVS pass | r15 |
| Antenna rules | antenna check passes | r15 |
| Static IR drop at most 3% per rail | 0.35% VDD, 0.59% VSS (7.1 mV) at 126.7 mW | r15 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory); r14's final netlist with SDF: every switch completes and every request is answered in order at the slow and fast corners, but every low pulse of the fast sources is short, 3.481 and 3.536 ns core, 4.904 and 4.967 ns memory, from duty-cycle distortion of the root mux path; the run on r15's netlist had not ended | runs/modeswitch.rst |
| Sign-off in func, safe and shift | SIGNOFF PASS | r15 |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass, with every mutant killed. The clock mux unit test,
  the mode-switch test on the RTL, the crossing assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end, with the views, the clock script in every mode and corner, the scan shift of the final
  netlist, the four-state test, the crossing assertions and the whole sign-off.
- Every check of the sign-off in func, safe and shift (r15).
- The ECO round's timing equals the sign-off's: +0.096 ns on r15, and -0.492 ns with 87 endpoints
  on r14's database, as the sign-off read it.

Open:
- The mode-switch run on the final netlist fails its pulse check on every low pulse of both fast
  sources, switching or not: the root mux path falls later than it rises (runs/modeswitch.rst).
  No switch adds a narrow pulse, every request is answered in order, and the limit is the
  specification's. Cells with balanced rise and fall delays on that path, or an even number of
  matched inverting stages, would be the fix; neither was tried.
- Global-route overflow is not zero: 370 in r15. The fresh global route reads about 1 ns worse
  than the repair before it on nets that the router takes round an SRAM column, and the ECO round
  mends them.
- Three of the four mutants that survived the design's own bench are killed only by the extra
  bench runs (`arbitration`, `link_margin`, `mem_resets_close`), which the sign-off does not count
  at a release.
- A third memory reset while both failed-write counts are in use still answers a complete write
  with an error (specification, Memory reset alone); it needs a master that holds a response
  through two DRAM initializations.
- RTL simulation with random start values cannot check the ports during the power-on reset, since
  the reset flops clear only on a clock edge there. The bench checks them from the first reset on.

## RTL freeze

The RTL is frozen. The outline is fixed at 2262.24 by 1508.22 um, derived in the specification
(Floorplan), and stands as the goal `die_area_um2` among the locked limits. An RTL change needs a
reason from a report, a review or a failing test. Two changes since the freeze answer one each:
the failing bench run `mem_resets_close` (design review F1) and r13's setup miss on the write
mask (F10), which keeps every command FIFO entry and its clock.

## Using the repository

The project needs these tools on the path: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`, for the layout picture) and, for `make model` only, rumur (Debian package `rumur`).
The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD platform files from `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`, is

    make test

It runs the bench models' self-test, the sign-off bench with coverage and mutants, the clock mux,
four-state, mode-switch and crossing-assertion tests, the flow through detailed placement with its checks in every mode, the early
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
| `make clock-report` | insertion, skew and clock-pin slew per domain in every mode and corner of the routed design, gathered into the views; fails over 2.7 ns or 0.6 ns, or on a register clock pin on a net that also drives tree buffers |
| `make scan-shift`, `make scan-shift-broken` | shift through every scan chain of the final netlist, and its failure on two broken copies |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, SPEF, SDC for func, safe and shift, and a timing model for each mode at the slow, typical and fast corners; each SDC is read back with the views alone |
| `make crossing-assertions` | the bench's clock-switching runs with the assertions on the clock mux crossings |
| `make modeswitch-netlist NETLIST=...` | the mode-switch test on a final netlist with SDF from its routed database |
| `make signoff` | the views, the project's own checks and `signoff run signoff/dmc.toml --record`; run it from a clean checkout. `FLOW_OUT=build/NAME` picks the flow folder, whose sign-off goes to `build/signoff/dmc-NAME`, and `SIGNOFF_ARGS` passes more arguments, such as `-j 8` |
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
| `runs/` | table of runs, a record of each run that decided something, layout pictures (made by `make picture`), and signoff.csv, the recorded run's main figures as written by `signoff run --record` |
