# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r14](runs/r14-routed.png)

*Cells of the routed database of r14 after the ECO round, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: not signed off.** Release 1.0 is run r14: `make signoff` from a checkout of commit
1fd013a (folder `build/r14`, record runs/r14-mask-and-sram-clock.rst, release note
doc/release-1.0.rst). The run ended with SIGNOFF OPEN, 27 checks passing and slack open, and wrote runs/signoff.csv. Its one open check is
slack: setup misses by 0.492 ns on 87 endpoints in func at the slow corner (the command FIFO's
read pointer into the write buffer's queued masks), and hold by 0.013 ns on one link state bit in
safe mode at the fast corner. Every other check of the sign-off passes, among them gatesim,
electrical, clocks, antenna, parasitics, power, drop, DRC and LVS. Of the project's own checks
the clock script fails: with the core side's SRAM clock pins counted, skew is 0.700 ns at the slow
corner against 0.6 ns (registers alone 0.169 ns). The views, the SDCs read back alone, the scan
shift of the final netlist, the four-state test and the crossing assertions pass.

Both path classes of r13 are closed in r14. Each port now registers its write mask beside its
store and the pattern generator merges it one clock after the burst leaves, with the same FIFO
entries in the same clocks (design review F10), and the tree step puts the core side's SRAM clocks
ahead of the registers (F11). The misses that remain come from the flow timing every corner on
the extraction's nominal capacitance, where the sign-off scales it by 1.12 at the slow corner and
0.88 at the fast one, and from safe mode's hold on the crossings, which the flow did not time.

The main branch after the release fixes both and cuts the SRAM clock less. Its run r15 (flow of
2647878, record runs/r15-corner-capacitance.rst) meets setup and hold in every mode and corner
at sign-off (`signoff run --only slack,clocks,electrical`: setup +0.096 ns, hold +0.105 ns,
electrical passes), where its ECO round read the same +0.096 ns, and its clock script passes
(core skew 0.528 ns with the SRAM clock pins). The whole sign-off of r15 was started at 1f458b3
with `--record` and had not ended at this commit, so r15 is not recorded and the block is not
signed off.

Since r13 the RTL changed once more, for timing (F10), and the bench twice, for start values: its
port and PHY checks now arm only after a reset has been asserted, which ended the 16 of 180
random-start seeds that stopped 22 ns into `mem_reset` (180 of 180 pass). Bench, coverage and
mutants pass (30 of 30, control 20 of 20, with the three extra runs; 90% and 85% by the design's
own bench alone, which is what the sign-off counts at a release). CI passed on 800435c in 19
minutes (9 of 9 steps), and on b57a31b, whose flow is r15's, in 30 minutes on a machine shared
with r15 (9 of 9).

## Targets and results

Figures come from r14's sign-off (`build/signoff/dmc-r14`) unless the row names another run or
test; runs/runs.rst gives every run's commit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r14 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5, and the FIFO's write stream unchanged clock for clock by the mask register (14 bench runs) | port unit bench, commit f052118; r14 record |
| Bench, coverage and mutants | bench 17 of 17; lines 98.8%, branches 98.5%; mutants 30 of 30, control 20 of 20 with the extra runs (90% and 85% by the design's own bench alone); gate-level bench 22 of 22 | r14 |
| Final netlist equal to the synthesized one | equiv passes | r14 |
| Setup slack at the slow corner, every mode | func -0.492 ns (87 endpoints, 14.05 ns in all, memory domain); safe and shift met | r14 |
| Hold slack, every mode and corner | safe fast -0.013 ns (one endpoint); met elsewhere | r14 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.232 ns core, 2.117 ns memory; safe 2.367 ns core, 2.465 ns memory | r14 |
| Skew within each domain at most 0.6 ns (clock script) | registers 0.169 ns core, 0.252 ns memory; with the core side's SRAM clock pins 0.700 ns at the slow corner (fails), 0.502 typical, 0.383 fast | r14 |
| Clock-pin slew (sign-off) at most 150 ps | 35 ps, clocks check passes | r14 |
| Slew, capacitance and fanout | electrical check passes | r14 |
| Starting utilization 53%, 1.5:1 outline | 53.2% at the floorplan, 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r14 |
| Cells, at most 60,000 (planned about 30,000) | 44,493 synthesized; 44,481 counted by the sign-off without buffers and ties | r14 |
| Routing, DRC and LVS clean | routing, deck DRC (5,451 s) and LVS pass | r14 |
| Antenna rules | antenna check passes | r14 |
| Static IR drop at most 3% per rail | 0.35% VDD, 0.33% VSS (4.1 mV) at 126.6 mW | r14 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory); r14's final netlist with SDF: every switch completes and every request is answered in order at the slow and fast corners, but every low pulse of the fast sources is short, 3.481 and 3.536 ns core, 4.904 and 4.967 ns memory, from duty-cycle distortion of the root mux path | runs/modeswitch.rst |
| Sign-off in func, safe and shift | SIGNOFF OPEN, 27 checks pass, slack open | r14 |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass, with every mutant killed. The clock mux unit test,
  the mode-switch test on the RTL, the crossing assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end, with the views, the clock script in every mode and corner, the scan shift of the final
  netlist, the four-state test, the crossing assertions and the whole sign-off.
- Every check of the sign-off but slack (r14): gate-level bench, electrical, clocks, antenna,
  parasitics, power, drop, DRC, LVS, routing, equivalence and crossings.
- r13's two failing path classes, the SRAM read data and the write mask into the command entry
  (runs/r14-mask-and-sram-clock.rst).
- The ECO round times each corner on the sign-off's capacitance scaling: on r14's database it
  reads the sign-off's setup exactly (-0.492 ns, 87 endpoints), and on r15 its +0.096 ns is the
  sign-off's figure. This is in the flow after the release, not in r14's own round.
- Setup and hold in every mode and corner, and the clock script, on the flow after the release
  (r15, sign-off of slack, clocks and electrical only).

Open (each stands in signoff/pending or below):
- In the release (r14): setup in func at the slow corner, -0.492 ns on 87 endpoints, and hold in
  safe at the fast corner, -0.013 ns on one endpoint. The flow timed every corner on nominal
  capacitance, where the sign-off takes 1.12 times it at the slow corner, and it did not time safe
  mode's hold on the crossings. Also skew counting the core side's SRAM clock pins, 0.700 ns at
  the slow corner against 0.6 ns: the tree step cut the SRAM clock 0.92 ns ahead where its
  estimate gave 0.6 ns. The flow after the release closes all three in r15 (above).
- r15's whole sign-off (DRC, LVS, gate-level bench, power and drop among it) has not ended, and
  its mode-switch run on the final netlist was not made.
- Global-route overflow is not zero: 370 in r14 (488 in r13). The fresh global route also reads
  far worse than the repair before it (r14: +0.10 to -1.32 ns) on nets that the router takes round
  an SRAM column. The ECO round now buffers such nets at their drivers.
- The mode-switch run on r14's final netlist fails its pulse check on every low pulse of both
  fast sources, switching or not: the root mux path falls later than it rises, by about 90 ps at
  the slow corner and 35 ps at the fast one (runs/modeswitch.rst).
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
