# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r13](runs/r13-routed.png)

*Cells of the routed database of r13 after the ECO round, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: not signed off.** Release 1.0 is run r13: the flow of commit 2fda28e from a clean
checkout, and `make signoff` (views, the project's own checks and the sign-off) at 9460e2c, whose
flow, constraints, RTL and sign-off configuration are the same (folder `build/r13`, record
runs/r13-release-candidate.rst, release note doc/release-1.0.rst). Its sign-off reports setup
-0.473 ns in func at the slow corner on 108 endpoints, and one gate-level failure of the final
netlist (bench run `mem_reset`, seed 2). That failure was the bench's: it counted a write with no
enabled byte as complete in the DRAM, and so refused the error answer that the specification
gives such a write after a memory reset. The bench is fixed after r13 (it reproduced on the RTL
with random start values), so r13's gatesim result stands as recorded. The run ended with SIGNOFF FAIL, 25 checks passing, and
wrote runs/signoff.csv. Hold, clocks, antenna, parasitics, power, drop, DRC, LVS, routing and the
project's own checks pass. Electrical passed every item and failed only on its pending row, which
the run's ECO figures had called for and which is gone now.

Since r11 the RTL changed once, for a function miss: after two memory resets close together, a
complete write got an error response (bench run `mem_resets_close`). The bench now kills every
mutant (30 of 30 with its three extra runs; 27 of 30, and 17 of 20 in control logic, by the
design's own bench alone, which is what the sign-off counts at a release), and the crossing cuts inside one clock are checked by assertions on the clock
muxes (`make crossing-assertions`). CI passes on 9460e2c (9 of 9 steps), in 33 minutes on a
machine shared with the sign-off run; the placement step alone took 19 of them.

## Targets and results

Figures come from r13's sign-off (`build/signoff/dmc-r13`) unless the row names another run or
test; runs/runs.rst gives every run's commit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r11 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Bench, coverage and mutants | bench 17 of 17; lines 98.8%, branches 98.5%; mutants 30 of 30, control 20 of 20 with the extra runs (90% and 85% by the design's own bench alone); final netlist failed `mem_reset` with seed 2 on a bench fault, fixed after r13 | r13; bench at the fix |
| Final netlist equal to the synthesized one | equiv passes | r13 |
| Setup slack at the slow corner, every mode | func -0.473 ns (108 endpoints, 13.96 ns in all); safe and shift met | r13 |
| Hold slack, every mode and corner | met everywhere, worst +0.027 ns | r13 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.224 ns core, 2.039 ns memory; safe 2.422 ns core, 2.438 ns memory | r13 |
| Skew within each domain at most 0.6 ns | core 0.177 ns, memory 0.229 ns | r13 |
| Clock-pin slew (sign-off) at most 150 ps | clocks check passes | r13 |
| Slew, capacitance and fanout | electrical check passes | r13 |
| Starting utilization 53%, 1.5:1 outline | 53.2% at the floorplan, 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r13 |
| Cells, at most 60,000 (planned about 30,000) | 43,206 synthesized (sign-off's count) | r13 |
| Routing, DRC and LVS clean | routing, deck DRC and LVS pass | r13 |
| Antenna rules | antenna check passes | r13 |
| Static IR drop at most 3% per rail | 0.37% VDD, 0.37% VSS (4.5 mV) at 126 mW | r13 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory); r13's final netlist with SDF (slow corner): every switch completes and every request is answered in order, but every low pulse of the fast sources is 3.479 ns core and 4.913 ns memory, from duty-cycle distortion of the root mux path | runs/modeswitch.rst |
| Sign-off in func, safe and shift | SIGNOFF FAIL, 25 checks pass: setup open, gatesim failed on a bench fault since fixed, electrical only on its stale pending row | r13 |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass, with every mutant killed. The clock mux unit test,
  the mode-switch test on the RTL, the crossing assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end, with the views, the clock script in every mode and corner, the scan shift of the final
  netlist, the four-state test, the crossing assertions and the whole sign-off.
- Hold in every mode and corner, clock insertion, skew and clock-pin slew, slew, capacitance and
  fanout, antennas, parasitics, power, drop, DRC, LVS and routing (r13).
- The placement and global-route estimates agree with the extraction within 0.05 ns on r11
  (runs/rc-fit.rst), so repair before routing aims at the real target.
- The ECO round routes its nets from the incremental global route (r11i: 2,296 violations to none
  in five iterations, against 8,576 in thirteen with the former guides).

Open (each stands in signoff/pending or below):
- Setup in func at the slow corner, -0.473 ns (r13), from SRAM read data into `rb_rdata` (the
  SRAM's own clock-to-output is 5.6 ns) and from the ports' mask selection across the die into
  the command FIFO entry. Fenced ports (e1 to e3) and read data registers at the SRAM pins (x14)
  lost more than they gained. The register on the port-to-command-FIFO path that the latency
  target allows (5 core clocks against 6) and an earlier SRAM clock have not been run.
- Three of the four mutants that survived the design's own bench are killed only by the extra
  bench runs (`arbitration`, `link_margin`, `mem_resets_close`), which the sign-off does not count
  at a release; the design's bench already holds 11 of its 12 runs.
- With random start values in every flop, 16 of 180 RTL seeds of `mem_reset` stop 22 ns in with
  "outputs not at their reset values during the core reset". Not traced; the sign-off's
  gate-level runs did not hit it.
- Global-route overflow is not zero: 488 in r13, 291 in r11, 182 at best with fenced ports (e2,
  not taken), and the detailed router and the ECO round settle it. Its hot spot moved from the
  north mouth of the spine to the SRAM pin channels once every SRAM pin got a buffer
  (runs/e1-e3-fences.rst, runs/r13-release-candidate.rst).
- CI takes 33 minutes against an aim of 20, mostly placement with repair on the fitted wire values.
- The mode-switch run on r13's final netlist (every cell annotated, slow corner) fails its pulse
  check on every low pulse, switching or not: the root mux path falls about 90 ps later than it
  rises, so low pulses are 3.479 ns against 3.571 ns (core) and 4.913 against 5.000 ns (memory).
  No pulse during a switch is narrower than the steady ones, and every request is answered in
  order (runs/modeswitch.rst). The fast corner was not run on r13.
- A third memory reset while both failed-write counts are in use still answers a complete write
  with an error (specification, Memory reset alone); it needs a master that holds a response
  through two DRAM initializations.

## RTL freeze

The RTL is frozen. The outline is fixed at 2262.24 by 1508.22 um, derived in the specification
(Floorplan), and stands as the goal `die_area_um2` among the locked limits. An RTL change needs a
reason from a report, a review or a failing test. One change since the freeze answers the failing
bench run `mem_resets_close` (design review F1).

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
