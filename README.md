# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r17](runs/r17-routed.png)

*Cells of the routed database of r17 after the ECO round, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: SIGNOFF PASS for `dmc` in func, safe and shift.** Release 1.1 is run r17: `make
signoff` ran from a clean checkout of commit 8a3cbf9 into an empty build folder (`build/r17`),
through the flow, the views, the project's own checks and the sign-off command, which ended with
SIGNOFF PASS, 29 checks passing with the lock check, and wrote runs/signoff.csv (record
runs/r17-metal4-capacity.rst, release note doc/release-1.1.rst). The project's own checks pass: the clock script in every mode and corner,
the SDCs read back alone, the scan shift of the final netlist, the four-state test and the
crossing assertions. One deliverable test does not pass: the mode-switch test on the final
netlist fails its pulse limit on every low pulse of the fast sources (duty-cycle distortion of
the root mux path, below).

Release 1.0 (r15) was built again from one clean checkout of c44ef5a as run r16, with every
database identical to r15's, and its sign-off ended with SIGNOFF PASS, 29 checks passing with the
lock check (runs/r16-clean-checkout.rst).

Release 1.1 differs from 1.0 in one flow setting and in the views. Global routing now keeps the whole of Metal4 and
Metal5, where it held back 15%: r15's overflow of 370 sat on Metal4 in the channels between the
SRAM pairs and sent nets round the SRAM columns. On the same tree database the fresh global route
now has an overflow of 13 and reads +0.155 ns instead of -0.842 ns, the database meets setup and
hold before the ECO round, and the routed wire is 3.7% shorter (design review F15). The views
carry one SPEF a corner with the sign-off's capacitance scale, read by each timing abstract and
clock report (F16). After the release commit, the three extra bench runs moved into the main
bench (commit 30e022c), so the main bench alone now kills every drawn mutant. CI runs the flow
through placement beside the simulations, and passed on 2924c5b in 19 minutes (1,125 s, 9 of 9
steps) on a quiet machine, and on 3a51230 in 24 minutes beside two sign-off runs.

## Targets and results

Figures come from r17's sign-off (`build/signoff/dmc-r17`) unless the row names another run or
test; runs/runs.rst gives every run's commit.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r17 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5, and the FIFO's write stream unchanged clock for clock by the mask register (14 bench runs) | port unit bench, commit f052118; r14 record |
| Bench, coverage and mutants | bench 17 of 17; lines 98.8%, branches 98.5%; mutants by the main bench alone 27 of 30 and control 17 of 20 at the release commit, 30 of 30 and 20 of 20 once the extra runs moved into it | r17; mutant run at 30e022c's bench (`build/signoff/fold`) |
| Gate-level bench | passes (22 of 22); the folded bench of 30e022c also passes on r17's and r15's netlists | r17; gate runs with 30e022c's bench |
| Final netlist equal to the synthesized one | equiv passes | r17 |
| Setup slack at the slow corner, every mode | func +0.164 ns, safe +2.806 ns, shift +2.843 ns | r17 |
| Hold slack, every mode and corner | met everywhere, worst +0.071 ns (shift, fast) | r17 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.334 ns core, 2.154 ns memory; safe 2.477 ns core, 2.512 ns memory | r17 |
| Skew within each domain at most 0.6 ns (clock script, SRAM clock pins counted) | core 0.560 ns at the slow corner (registers alone 0.180 ns); memory 0.259 ns at most | r17 |
| Clock-pin slew (sign-off) at most 150 ps | clocks check passes | r17 |
| Slew, capacitance and fanout | electrical check passes | r17 |
| Starting utilization 53%, 1.5:1 outline | 53.2% at the floorplan, 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r17 |
| Cells, at most 60,000 (planned about 30,000) | 44,493 synthesized (sign-off's count) | r17 |
| Routing, DRC and LVS clean | routing, deck DRC and LVS pass | r17 |
| Antenna rules | antenna check passes | r17 |
| Static IR drop at most 3% per rail | 0.35% VDD, 0.60% VSS (7.2 mV) at 126.7 mW | r17 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory). Final netlist with SDF from the corner SPEFs: every switch completes and every request is answered in order at the slow and fast corners, but every low pulse of the fast sources is short, 3.480 and 3.535 ns core, 4.903 and 4.975 ns memory, from duty-cycle distortion of the root mux path | r17 netlist (runs/modeswitch.rst) |
| Sign-off in func, safe and shift | SIGNOFF PASS | r17 |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass. Since 30e022c the scenarios of the former extra runs
  end `mixed` (read-pair turns, grant rate and a budget of 20 bursts), `mem_reset` (two memory
  resets close together) and `both_resets` (resets timed to the last word of a burst), and the
  main bench alone kills 30 of 30 mutants and 20 of 20 in control. The clock mux unit test, the
  mode-switch test on the RTL, the crossing assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end from a clean checkout, with the views, the clock script in every mode and corner, the
  scan shift of the final netlist, the four-state test, the crossing assertions and the whole
  sign-off. It repeats exactly: r16 rebuilt r15's databases byte for byte.
- Every check of the sign-off in func, safe and shift (r17, and r16 for release 1.0).
- Global-route overflow fell from 370 to 13, and the fresh global route no longer reads worse
  than the repair before it (r17).

Open:
- The mode-switch run on the final netlist fails its pulse check on every low pulse of both fast
  sources, switching or not: the root mux path falls later than it rises, by 0.09 ns at the slow
  corner (runs/modeswitch.rst). No switch adds a narrow pulse, every request is answered in
  order, and the limit is the specification's. A root of four NAND stages and two inverters,
  timed alone, would cut the distortion to under 10 ps, which would still leave one pulse a few
  ps short. It has not been built.
- Global-route overflow is 13, not zero, on Metal4 in the channels between the SRAM pairs. A
  setting that reached zero (more held back on Metal2 and Metal3) left 47 detailed-route
  violations after the antenna round against r17's 9, so it was not taken (r17 record).
- A third memory reset while both failed-write counts are in use still answers a complete write
  with an error (specification, Memory reset alone); it needs a master that holds a response
  through two DRAM initializations.
- RTL simulation with random start values cannot check the ports during the power-on reset, since
  the reset flops clear only on a clock edge there. The bench checks them from the first reset on.
- The kit's antenna deck with diodes counted only where they are large enough (a stricter reading
  than the sign-off's antenna check) finds one net of r17 at a ratio of 202 against 200, and in
  r15 two, the worst at 229 on a gate inside an SRAM beside its address and BIST pins. It is not a
  sign-off check, and the flow has not been changed for it (runs/r17-metal4-capacity.rst).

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
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, SPEF for each corner, SDC for func, safe and shift, and a timing model for each mode at the slow, typical and fast corners; each SDC is read back with the views alone |
| `make groute-trial` | global route of a saved stage (`TRIAL_STAGE`, default `cts`) with other layer adjustments (`TRIAL_ADJUSTMENTS`), printing overflow and bottleneck; nothing is saved |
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
