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

**Status: not signed off.** The last `make signoff` that ran to its end is r11 (flow of commit
0575d1d, its ECO round and sign-off run at f853ca3 with the same flow files, folder `build/r11`,
record runs/r11-signoff.rst, figures in runs/signoff.csv). It gave SIGNOFF FAIL with 21 checks
passing: setup misses by 0.406 ns in func at the slow
corner on 39 endpoints, SRAM read data pins carry up to 195 fF against the macro's 64 fF, three
register clock pins read 156 ps against 150 ps, and one net breaks the antenna ratio at 204. Hold
is met in every mode and corner, and parasitics, power (125 mW) and drop (0.36%) pass. The
fixes for each of these are in the flow since (SRAM pin buffers, wire values fitted to the
extraction, leaf buffers for lone registers, three antenna rounds), and run r13 is the whole flow
and sign-off of commit 2fda28e from a clean checkout, which was still running at this commit.

Since r11 the RTL changed once, for a function miss: after two memory resets close together, a
complete write got an error response (bench run `mem_resets_close`). The bench now kills every
mutant (30 of 30), and the crossing cuts inside one clock are checked by assertions on the clock
muxes (`make crossing-assertions`).

## Targets and results

Figures come from r11's sign-off (`make signoff FLOW_OUT=build/r11`, report in
`build/signoff/dmc-r11`) unless the row names another run or test; runs/runs.rst gives every
run's commit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r11 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Bench, coverage and mutants | bench 17 of 17; lines 98.8%, branches 98.5%; mutants 30 of 30, control 20 of 20 | bench at eaf0453 |
| Final netlist equal to the synthesized one and to the RTL | equiv and rtl pass | r11 |
| Setup slack at the slow corner, every mode | func -0.406 ns (39 endpoints, 2.57 ns in all); safe and shift met | r11 |
| Hold slack, every mode and corner | met everywhere | r11 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.216 ns core, 1.952 ns memory; safe 2.366 ns core, 2.311 ns memory | r11 |
| Skew within each domain at most 0.6 ns | core 0.289 ns, memory 0.261 ns | r11 |
| Clock-pin slew (sign-off, typical corner) at most 150 ps | 156 ps on 3 of 9,902 pins | r11 |
| Slew, capacitance and fanout | 4 SRAM write data pins over 0.60 ns, 52 SRAM read data pins over 64 fF, one trunk buffer at fanout 9 | r11 |
| Starting utilization 53%, 1.5:1 outline | 53.2% at r13's floorplan, 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r13 floorplan |
| Cells, at most 60,000 (planned about 30,000) | 43,214 synthesized with the RTL fix (42,935 in r11) | r13 synthesis |
| Routing, DRC and LVS clean | routing check, deck DRC and LVS pass | r11 |
| Antenna rules | one net at a ratio of 204 (limit 200) | r11 |
| Static IR drop at most 3% per rail | 0.36% VDD, 0.34% VSS at 125 mW | r11 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory); r09's final netlist with SDF fails on duty-cycle distortion of the root mux path (low pulses 3.479 ns at the slow corner) and on one unknown read beat and one tRP report | runs/modeswitch.rst |
| Sign-off in func, safe and shift | SIGNOFF FAIL (see above) | r11 |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass, with every mutant killed. The clock mux unit test,
  the mode-switch test on the RTL, the crossing assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end, with the views, the clock script in every mode and corner, the scan shift of the final
  netlist, the four-state test, the crossing assertions and the whole sign-off.
- Hold in every mode and corner, clock insertion and skew, parasitics, power and drop, routing
  and LVS (r11).
- The placement and global-route estimates agree with the extraction within 0.05 ns on r11
  (runs/rc-fit.rst), so repair before routing aims at the real target.
- The ECO round routes its nets from the incremental global route (r11i: 2,296 violations to none
  in five iterations, against 8,576 in thirteen with the former guides).

Open (each stands in signoff/pending or below):
- Setup in func at the slow corner, -0.406 ns (r11), from SRAM read data pins slowed by their
  load and from the command FIFO's full flag into the ports' mask selection.
- SRAM pin slew and capacitance, the trunk buffer's fanout, three clock pins at 156 ps and one
  antenna net (r11). Each has a fix in the flow that r13 shows or not.
- Global-route overflow is not zero: 291 in r11, 182 at best with fenced ports (e2, not taken),
  and the detailed router and ECO round settle it. Its hot spot is Metal4 at the north mouth of
  the spine (runs/e1-e3-fences.rst).
- The mode-switch run on the final netlist fails its pulse check on every pulse, switching or not:
  the root mux path falls 90 ps later than it rises at the slow corner, so every low pulse is
  3.479 ns against 3.571 ns. No pulse during a switch is narrower than the steady ones. With every
  cell annotated from r09's SDF, all switches complete and every request is answered, but one read
  beat comes back unknown from a register without reset (four-state pessimism) and the bench's
  SDRAM model reports an ACT within tRP in the drain, not yet traced (runs/modeswitch.rst).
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
