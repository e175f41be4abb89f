# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r09](runs/r09-routed.png)

*Cells of the routed database of r09 after the ECO round, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: not signed off.** The RTL is frozen (see below). `make signoff` has run once to its end
(run r09, commit e509ae9, folder `build/r09`, recorded in runs/signoff.csv): SIGNOFF FAIL, 19
checks pass. Every stage of that folder was made by the scripts of e509ae9 (its stages are keyed by
content, and synthesis came from an earlier folder with the same key), so the run stands for that
commit. Routing, DRC and LVS are clean. Setup misses by 1.31 ns in func at the slow corner and hold
by 0.017 ns on one SRAM pin; slew, capacitance, input port buffers, antenna, clock-pin slew and the
output-port nets' parasitics (and so power and drop) are open (signoff/pending). Routing, DRC, LVS
and record passed all their items in that run and failed only on their pending rows from r08,
which are gone now.

The flow has changed since e509ae9, and no complete run shows the changes yet: every edge bounded
at 1.0 ns for repair (r10 before its ECO round: setup -0.92 ns extracted, against r09's -2.90 ns),
antenna repair in the ECO stage, a buffer after every input port, and output bus port nets named
apart from their ports (a partial sign-off on r09's database then passed parasitics, power and
drop: 125.3 mW, 0.38%). The ECO stage's detailed routing stopped on r10 (see Open). CI (`make
test`, through detailed placement and the early sign-off) passes on commit 0575d1d, which has all
of these changes: 8 of 8 steps in 20 minutes. Run r11, the whole flow of that commit from
synthesis in `build/r11`, read setup -0.69 ns and hold +0.004 ns on its extracted detailed routes
before the ECO round (r09: -2.90 and -0.105; flow constraints), with 20 routing violations left to
that round. Its ECO round and `make signoff` were still running at this commit, so it has no
sign-off figure and no record.

## Targets and results

Figures come from sign-off's report of r09 (`make signoff FLOW_OUT=build/r09`, commit e509ae9)
unless the row names another run; runs/runs.rst gives every run's commit. Bench, coverage and
mutant figures are from the same run.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r09 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5 | port unit bench, commit f052118 |
| Bench, coverage and mutants | bench passes, lines 98.8%, branches 98.6%, mutants 90% (control 95%); gate-level runs of the synthesized and final netlists pass | r09 |
| Final netlist equal to the synthesized one and to the RTL | equiv and rtl pass | r09 |
| Setup slack at the slow corner, every mode | func -1.307 ns (102 endpoints, core arbiter paths); safe +2.792 ns; shift +3.058 ns | r09 |
| Hold slack, every mode and corner | -0.017 ns at the fast corner on one SRAM address pin, every mode; all else met | r09 |
| Clock insertion at most 2.7 ns, func and safe (flow's clock script, slow corner) | func 2.240 ns core, 2.179 ns memory; safe 2.376 ns core, 2.541 ns memory | r09 |
| Skew within each domain at most 0.6 ns | core 0.303 ns, memory 0.495 ns | r09 |
| Starting utilization 53%, 1.5:1 outline | 53.1%, 2262.24 x 1508.22 um die (3,411,956 um²); 60.7% placed with repair buffers | r03, r09 |
| Cells, at most 60,000 (planned about 30,000) | 42,935 synthesized, 57,922 placed | r09 |
| Routing without shorts or spacing faults | 0 router violations, no open or short | r09 |
| DRC and LVS clean | DRC 0; LVS passes | r09 |
| Antenna rules | 8 nets of the ECO round's routing over the ratio | r09 |
| Static IR drop at most 3% per rail | not measured in the recorded run: power stops on 253 port nets whose parasitics do not attach; 0.38% (4.6 mV) at 125.3 mW in a partial run with those nets renamed | r09; r09y (partial) |
| Sign-off in func, safe and shift | SIGNOFF FAIL, 19 checks pass; failed: antenna, clocks, and the pending rows of routing, drc, lvs and record that had nothing left to fail; open: slack, electrical, parasitics, power, ir | r09 |

## What is closed and what is open

Closed in this state:
- The full-size RTL of every unit, with QUEUE_DEPTH 8 (r01).
- The specification, interface, integration notes and the review table (doc/).
- The Murphi models pass (`make model`), and each of their four counterexamples is repeated by a
  bench run (doc/models.rst).
- The bench passes, coverage reaches 98.8% of lines and 98.6% of branches, and the mutant check
  passes. CI runs all three.
- The clock mux unit test, the mode-switch test (two switches each way under traffic, every pulse
  at least half the faster period) and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end: the views, the clock script in every mode and corner, the scan shift of the final
  netlist, the four-state test and the whole sign-off, recorded (r09).
- Routing, DRC and LVS are clean (r09). A 4.8 um halo along the SRAMs' pin edges ended the LVS
  rail faults and the NWell and pSD faults, and keeping one SRAM via stack in four, lined up
  across the straps, opened Metal5 over the SRAMs: detailed routing ends at 54 violations instead
  of 1,095 and the ECO round's routing at none (runs/r09-open-metal5.rst).
- Safe and shift meet setup at every corner, and func meets it at the typical and fast corners
  (r09). Setup in func at the slow corner went from -7.13 ns (r08) to -1.31 ns.
- The ECO stage finishes on the routed database: it repairs on extracted parasitics read from a
  session of its own, routes only the changed nets, and took setup on its own extraction from
  -2.90 to -0.75 ns with routing clean (r09).
- Clock trees: insertion and skew meet 2.7 ns and 0.6 ns in func and safe on the routed,
  extracted design, and the clock script's reports are within limits in every mode at the slow,
  typical and fast corners (r09).
- The scan-shift simulation passes on the final netlist of r09 (8 chains over 1,525 cycles) and
  fails on a cut chain and on a held scan enable (`make scan-shift`, `make scan-shift-broken`).
- In r09 these sign-off checks pass: lock, design, size, structure, placement, grid, equiv,
  crossings, macros, corners, coverage, bench, routing, drc, lvs, constrained, exceptions, sdc,
  gatesim, mutants, rtl and goals.

Open (each stands in signoff/pending):
- Setup in func at the slow corner, -1.31 ns on 102 endpoints, from the port request masks to the
  arbiter's command entry, and hold -0.017 ns on one SRAM address pin (r09). On the routed
  estimates the same gates met; extracted, their nets carry about half as much capacitance again,
  on gates of drive 1 with edges of 1.4 to 3.6 ns. Run r10 bounded every edge at 1.0 ns in the
  flow's repair: setup on the routed estimates went from -0.41 to -0.09 ns, and on the extracted
  detailed routes, before the ECO round, from -2.90 to -0.92 ns. r10 has no ECO result and no
  sign-off (see the ECO item), so the flow keeps that bound on the strength of those figures.
- Slew and capacitance at the slow corner (77 and 49 pins), the SRAM data outputs' 64 fF limit,
  and 77 input ports with no buffer between port and logic (r09).
- Antennas: the ECO round of r09 routed 691 nets again without repairing antennas, and 8 break the
  ratio. The stage now repairs them (r10: 4 nets, 10 diodes); no whole run shows it yet.
- The ECO round's routing: on r10 the router stopped inside its own code in its first
  guides-tiles iteration (the stage now keeps what it routed before), and after the antenna repair
  it stayed in such an iteration at 31 GB without progress and was stopped. The guides that the
  stage makes over each changed net's pins are the likely trigger; no run has tested that.
- Clock-pin slew at the typical corner: 482 ps on 4 register clock pins, over 150 ps (r09). At
  least one of them, `u_wbuf.queue_mask[82]`, hangs on a branch net of the memory tree
  (`clknet_5_24__leaf_clk_mem_regs`, which also feeds four leaf buffers), not on a leaf; the ECO
  round did not route that net again. r08 passed this check.
- Parasitics, power and drop: 253 output-port nets have no or partial parasitics, because a
  coupling capacitance to an inner node of a bus port's net (for example `phy_wdata[30]:10`) is
  not found when the SPEF is read back (STA-1652), with OpenROAD's own SPEF as well. The final
  stage now names each output bus port's net apart from its port. On r09's database, sign-off's
  parasitics, power, ir, equiv and gatesim checks then passed (partial run r09y: 125.3 mW, drop
  0.38%); no recorded run shows it yet. The repair stage also buffers every input port now, which
  no run has shown beyond CI's placement.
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
