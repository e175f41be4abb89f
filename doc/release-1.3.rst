=========================
Lorandite-DMC release 1.3
=========================

Release 1.3 is the block ``dmc`` of run r25, built by ``make signoff`` from a clean checkout of
commit b4a7ea2 into an empty build folder. The sign-off command reports SIGNOFF PASS (29 checks, the
lock compared) in ``func``, ``safe`` and ``shift`` and wrote runs/signoff.csv. The project's own
checks in ``make signoff`` pass: the SDCs read back alone, the clock script in every mode and
corner, the scan shift of the final netlist, the four-state test and the crossing assertions.
r25 rebuilt the databases of r24 (runs/r24-signoff.rst) byte for byte.

Release 1.2 (r19, commit 9a7f4d1) stays buildable from its commit, on the former RTL.

Changes from 1.2
================

RTL, each with a bench test that fails on the RTL of 1.2 (design review F20 to F24):

- ``bus_idle`` also requires that nothing starts in its clock, so a core reset during a
  request's crossing no longer leaves a buffer pointer moved after the link cleared it.
- The port's completed-slot counts are sized from ``QUEUE_DEPTH`` (7 bits at 24).
- tWR written as 0 acts as 1.
- The memory reset reaches the core as synchronized data (``dmc_reset_catch``), and every
  ``pN_req_ready`` falls at a core edge, the fourth after ``rst_mem_n`` falls at the latest
  (interface, Outputs in reset and Resets). The core reset reaches the memory side the same way.
- The credit counters' final select is taken by the grant (the same function, by a Yosys
  equivalence proof), for setup on the loop through them.

Sign-off configuration: the crossing waiver of the buffer pointers names only the four merged top
bits of each count.

Flow: the tree stage cuts the SRAM clock chain to 0.80 ns of estimated skew and the ECO round
sizes the chain's buffers on extracted parasitics, which closes 1.2's clock-script miss on the core
skew with the SRAM clock pins (0.620 ns, now 0.385 ns). The ECO round repairs setup with 0.1 ns of
margin. A skew stage after the ECO round clocks a register that launches the last setup misses
early, through a leaf buffer of its own hung higher in its branch (the command FIFO's full flag,
about 0.14 ns early).

Tests: ``make bench-depth`` runs the bench at ``QUEUE_DEPTH`` 24 in CI; the mode-switch test on a
final netlist gives registers without reset a start value where four-state simulation would keep
them unknown, and its root monitor no longer takes a source edge whose known lag is far off.

Figures against 1.2
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r19 (1.2)
     - r25 (1.3)
   * - Setup, func at the slow corner (safe, shift)
     - +0.114 ns (+2.807, +2.859)
     - +0.029 ns (+2.758, +2.758)
   * - Hold, worst of every mode and corner
     - +0.094 ns
     - +0.099 ns
   * - Insertion, func slow, core and memory (safe)
     - 2.377, 2.207 ns (2.522, 2.534)
     - 2.370, 2.265 ns (2.511, 2.594)
   * - Skew, core registers alone and with the SRAM clock pins, slow corner
     - 0.256, 0.620 ns (over the 0.6 ns limit)
     - 0.228, 0.385 ns
   * - Skew, memory domain, slow corner
     - 0.279 ns
     - 0.353 ns
   * - Cells synthesized (sign-off's count)
     - 44,493
     - 43,906
   * - Placed cells and utilization at the end (sign-off, no fill or decap)
     - 62,547, 62.67%
     - 61,861, 62.61%
   * - Spare cells, tie cells, area
     - 910, 280, 14,987 um2
     - 884, 272, 14,559 um2
   * - Global-route overflow at the fresh route
     - 7
     - 4
   * - Wire, vias
     - 5.244 m, 619,625
     - 5.121 m, 614,567
   * - Power at the workload (clock, registers, SRAMs, other logic)
     - 126.8 mW (57.3, 59.5, 7.2, 3.0)
     - 129.9 mW (60.4, 59.5, 7.2, 2.8)
   * - Static drop, VDD and VSS
     - 0.39%, 0.58% (7.0 mV)
     - 0.43%, 0.46% (5.56 mV)
   * - Mutants killed by the main bench, in control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

Contents
========

As in 1.2: RTL (``rtl/``), documents (``doc/``), bench and models (``tb/``, ``model/``),
constraints per mode (``constraints/``), the flow (``flow/``, driven by ``make``), the sign-off
configuration (``signoff/``), run records (``runs/``), and the hand-off views from ``make views``,
in ``build/r25/views`` for this release.

Open items
==========

Each stands in the README with its figure.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause
   * - Mode switch on the final netlist
     - low pulses of 3.480 ns (slow) and 3.536 ns (fast) against 3.571 ns (core), 4.914 and
       4.966 ns against 5.000 ns (memory), on r24's netlist
     - The root mux path falls later than it rises. Every switch completes and every request is
       answered in order.
   * - Mutant 18 survives
     - ``u_core_reset_mem.caught_n`` stuck at 1
     - The memory side also sees the core reset through its copy of the core link's state, in the
       same two memory clocks; reasoned unobservable, not proven.
   * - Global-route overflow
     - 4
     - Metal4 in the channels between the SRAM pairs. The detailed router settles it.
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
   * - Dynamic supply drop
     - not measured
     - Only the static drop is measured.
