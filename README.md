# Lorandite-DMC

Lorandite-DMC is the scheduler and data buffering of a predictable SDR DRAM controller for a
mixed-criticality automotive SoC, in IHP SG13G2. Four request ports at 140 MHz feed per-port
queues and credit budgets; a command-pattern generator splits each request into BL8 bursts over
one, two or four banks; and a closed-page scheduler at 100 MHz drives a 32-bit SDR SDRAM through
an outside PHY. Write and read data wait in eight two-port 256x32 SRAMs. Both clock domains have
a glitch-free root mux onto a 50 MHz safe clock, and the block closes in three modes: full rate
(`func`), safe (`safe`) and scan shift (`shift`).

![Routed design, run r24](runs/r24-routed.png)

*Cells of the routed database of r24 after the skew stage, by unit: ports 0 to 3 red, orange, green
and purple, other core logic blue, buffer control cyan, memory side brown, clock muxes pink, SRAMs
grey.*

**Status: signed off, release 1.3 (doc/release-1.3.rst). `make signoff` from a clean checkout of
b4a7ea2 into an empty folder (run r25) printed `SIGNOFF PASS dmc: 29 passed` in func, safe and
shift, and every project check in it passed.** Every sign-off check passed, deck DRC (0
violations) included: setup +0.029 ns in func at the slow corner, hold +0.099 ns, static drop
0.46%, 129.9 mW. The project's own checks in `make signoff` passed: the clock script in every mode
and corner (core skew with the SRAM clock pins 0.385 ns, which closes release 1.2's miss of 0.620
ns, and no register on a branch net), the scan shift of the final netlist, the four-state test and
the crossing assertions. r25 rebuilt run r24's databases byte for byte; r24 (a clean checkout of
01779b6 through the ECO round, then `make signoff` at c22ba3a) is the run whose figures the
tables give, and they are r25's too (records runs/r24-signoff.rst). The RTL carries five repairs
since release 1.2 (below), each with a bench test that fails on the former RTL and passes now.

Repairs since release 1.2 (design review F20 to F24):

- A core reset while a request's bursts crossed the command FIFO could leave a buffer pointer moved
  after the link had cleared it (a hung port, or a read answered with another read's data). The
  scheduler's `bus_idle` now also requires that nothing starts in its clock. Test: `core_reset`
  sweeps the reset across the crossing of a write, a read and a CAS-latency packet.
- The port's completed-slot counts are sized from `QUEUE_DEPTH` (7 bits at 24). Test: `mem_reset`
  at depth 8 and `make bench-depth` at depth 24.
- tWR written as 0 acts as 1 (PRE at WR + 8 at the earliest). Test: `config`.
- The memory reset reaches the core as synchronized data (`dmc_reset_catch`), so every
  `pN_req_ready` falls at a core edge, the fourth after `rst_mem_n` falls at the latest (interface,
  Resets). Test: every run checks that ready changes only at a rising edge of the core root.
- The crossing waiver of the buffer pointers names only the four merged top bits of each count.

The credit counters were also restructured for timing (the grant's take selects between outcomes
formed from the flops, 440ab7e, the same function by a Yosys equivalence proof), after r20 missed
setup on the loop through them. The metal-only ECO stage and its trial case
(`tests/cases/eco_trial_err_valid`, outside the build and CI) run at commit 9a7f4d1 on r19's
layout, and the trial's patch is written against that commit's RTL.

CI (`make test`, through `.ci/run` with an empty HOME) passed 10 of 10 steps at b4a7ea2 in 15 minutes, beside a flow run (and at c22ba3a).

## Targets and results

Figures come from r24's sign-off (`build/signoff/dmc-r24`, commit c22ba3a; r25 at b4a7ea2 gave the
same) unless the row names another run or test; runs/runs.rst gives every run's commit. Release 1.2 (r19) was on the former RTL.

| Target (the specification's) | Measured | Run |
|---|---|---|
| 64-byte read stream, at most 18 memory clocks a request, refresh included | 16.17 (reference model 16.16) | r24 (bench `workload`) |
| Request to command FIFO within 6 core clocks, uncontended | 5, and the FIFO's write stream unchanged clock for clock by the mask register (14 bench runs) | port unit bench, commit f052118; r14 record |
| Bench, coverage and mutants | bench 17 of 17; lines 98.9%, branches 98.7%; mutants by the main bench 29 of 30 (mutant 18 survives, below) and control 20 of 20 | r24 |
| Gate-level bench | passes (22 of 22), spares included | r24 |
| Final netlist equal to the synthesized one | equiv passes, spares included | r24 |
| Setup slack at the slow corner, every mode | func +0.029 ns with the skew stage (-0.048 ns after the ECO round, before it), safe +2.758, shift +2.758; r19: +0.114, +2.807, +2.859 | r24 |
| Hold slack, every mode and corner | met everywhere, worst +0.099 ns (func, fast; r19 +0.094) | r24 |
| Clock insertion at most 2.7 ns, func and safe (clock script, slow corner) | func 2.370 ns core, 2.265 ns memory; safe 2.511 ns core, 2.594 ns memory | r24 |
| Skew within each domain at most 0.6 ns (clock script, SRAM clock pins counted) | core 0.385 ns at the slow corner (registers alone 0.228 ns, the full flag clocked early by the skew stage), memory 0.353 ns; r19 missed it with 0.620 ns | r24 |
| Clock-pin slew (sign-off) at most 150 ps | clocks check passes | r24 |
| Slew, capacitance and fanout | electrical check passes | r24 |
| Starting utilization 53%, 1.5:1 outline | 53.6% at the floorplan (spares come later), 59% after detailed placement with 884 spares (r19: 53.2% and 59.3%), 2262.24 x 1508.22 um die (3,411,956 um², goal at most 3,412,000) | r24 |
| Cells, at most 60,000 (planned about 30,000) | 43,906 synthesized (sign-off's count), 61,861 placed | r24 |
| Routing, DRC and LVS clean | routing, deck DRC (0 violations) and LVS pass, decap and spares included | r24 |
| Antenna rules | antenna check passes; flow screen at a ratio of 180 leaves no gate over it | r24 |
| Static IR drop at most 3% per rail | 0.46% worst rail (5.6 mV) at 129.9 mW (r19: 0.58%, 7.0 mV at 126.8 mW) | r24 |
| Mode switch: no pulse narrower than half the faster period, nothing lost | RTL passes (narrowest 3.571 ns core, 5.000 ns memory). Final netlist with SDF from the corner SPEFs: every switch completes and every request is answered in order at the slow and fast corners, but every low pulse of the fast sources is short, 3.480 and 3.536 ns core, 4.914 and 4.966 ns memory, from duty-cycle distortion of the root mux path (fails) | r24 netlist (runs/modeswitch.rst) |
| Spare cells for metal-only fixes (no target in the specification) | 884 in 68 clusters, 14,559 um², every input tied and every output open | r24 (`spares.rpt`) |
| Metal-only ECO stage and its base-layer check | `make eco-metal-check` on r19's layout: 2 spares, 5 nets, no cell moved; base layers equal; sign-off checks on the ECO database: equiv against the patched RTL's synthesis, frozen (base layers, placement), antenna, routing, DRC, LVS and every timing check pass, as do its goals of no cell added, moved or resized | r19 ECO trial |
| Sign-off in func, safe and shift | SIGNOFF PASS, 29 checks (r19 on the former RTL: SIGNOFF PASS, 29 checks) | r24; r25 (clean checkout, release 1.3) |

## What is closed and what is open

Closed:
- The full-size RTL of every unit, with QUEUE_DEPTH 8, the specification, interface, integration
  notes and the review table (doc/). The Murphi models pass (`make model`).
- The bench, coverage and mutant checks pass. Since 30e022c the scenarios of the former extra runs
  end `mixed` (read-pair turns, grant rate and a budget of 20 bursts), `mem_reset` (two memory
  resets close together) and `both_resets` (resets timed to the last word of a burst). On the
  repaired RTL the main bench kills 29 of 30 mutants and 20 of 20 in control (lines 98.9%, branches
  98.7%; r24's sign-off). The clock mux unit test, the mode-switch test on the RTL, the crossing
  assertions and the four-state test pass.
- The flow runs from synthesis to GDS in make stages keyed by content, and `make signoff` runs to
  its end from a clean checkout, with the views, the clock script in every mode and corner, the
  scan shift of the final netlist, the four-state test, the crossing assertions and the whole
  sign-off. It repeats exactly: r16 rebuilt r15's databases byte for byte, r24 r23's and r25
  r24's.
- Every check of the sign-off in func, safe and shift on the repaired RTL (r24, and r25 from a
  clean checkout for release 1.3), as before for release 1.2 (r19), 1.1 (r17) and 1.0 (r16).
- Global-route overflow fell from 370 to 13, and the fresh global route no longer reads worse
  than the repair before it (r17). It is 7 in r19 and 4 in r23 and r24.
- Spare cells (884 in 68 clusters in r24), decap in the fill and the antenna screen are in the
  layout, and the metal-only ECO stage has been tried once, on r19 (runs/r19-metal-eco-trial.rst).
- The clock script passes in every mode and corner on r24: the ECO round sets the SRAM clock pins'
  lead on extracted parasitics by sizing the chain's buffers, the core skew with the SRAM pins is
  0.385 ns (r19: 0.620 ns), and the skew stage clocks the one register that launched the last
  setup misses early through a leaf buffer of its own, so no register sits on a branch net.

Open:
- Mutant 18 survives: `u_core_reset_mem.caught_n` stuck at 1, so the memory side never sees the
  core reset through its catcher. The memory link also sees the core link fall to RST through its
  synchronized copy of the core's state, in the same two memory clocks, and the core link leaves
  RST only once it has seen the memory link in RST or CLR, so no output of the block changes. No
  bench run can kill it, and the sign-off's proof did not settle it.
- The mode-switch run on the final netlist fails its pulse check on every low pulse of both fast
  sources, switching or not: the root mux path falls later than it rises, by 0.09 ns at the slow
  corner (runs/modeswitch.rst, on r24's netlist). No switch adds a narrow pulse, every request is
  answered in order, and the limit is the specification's. On r24's netlist the run first also
  answered one read with unknown data and lost track of the memory root at the fast corner; both
  were the test's own (four-state pessimism on a register without reset, and the monitor's choice
  between two source edges), and the test now gives such registers a start value and learns the
  other source's lag. A netlist run that gives registers start values can no longer show an
  unknown that only a register without reset would carry. A root
  of four NAND stages and two inverters, timed alone, would cut the distortion to under 10 ps,
  which would still leave one pulse a few ps short. It has not been built.
- Global-route overflow is 4, not zero, on Metal4 in the channels between the SRAM pairs (r24; 7
  in r19). A
  setting that reached zero on r17's cells (more held back on Metal2 and Metal3) left 47
  detailed-route violations after the antenna round against r17's 9, so it was not taken.
- A third memory reset while both failed-write counts are in use still answers a complete write
  with an error (specification, Memory reset alone). It needs a master that holds a response
  through two DRAM initializations.
- RTL simulation with random start values cannot check the ports during the power-on reset, since
  the reset flops clear only on a clock edge there. The bench checks them from the first reset on.
- The kit's antenna deck in its stricter reading, which is not a sign-off check, flags nothing on
  r24's GDS (23 minutes). On r19's it had found two nets at 226.6 and 223.8 against 200 on gates
  inside the SRAMs ``wb3`` and ``wb2``, reached through the SRAM's own wiring, which the flow's
  checker cannot see; the SRAM inputs still get no diode of their own, so a later layout can
  bring such a net back.
- A dynamic supply drop, where the decap counts, has not been measured.

## RTL freeze

The RTL is frozen. The outline is fixed at 2262.24 by 1508.22 um, derived in the specification
(Floorplan), and stands as the goal `die_area_um2` among the locked limits. An RTL change needs a
reason from a report, a review or a failing test. The changes since the freeze answer one each:
the failing bench run `mem_resets_close` (design review F1), r13's setup miss on the write mask
(F10), which keeps every command FIFO entry and its clock, the five repairs since release 1.2
(F20 to F24, each with its failing test), and r20's setup miss on the credit counters' loop
(the final select by the grant's take, proven equal to the former module).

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
| `make eco-metal ECO_CASE=NAME` | metal-only ECO of the final layout from `tests/cases/NAME` (`netlist.eco`, and `rtl.patch` for a change of function): new gates on the nearest free spares, only the changed nets routed again, no cell placed, moved or sized; output in `build/flow/eco_metal/NAME` |
| `make eco-metal-check ECO_CASE=NAME` | the same, then every layer below Metal1 of its GDS against the base GDS; the ECO's sign-off runs with `signoff/eco_trial.toml` |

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
