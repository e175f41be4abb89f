=========================
Lorandite-DMC release 1.2
=========================

Release 1.2 is the block ``dmc`` of run r19, built by ``make signoff`` from a clean checkout of
commit 9a7f4d1 into an empty build folder. The sign-off command reports SIGNOFF PASS (29 checks, the lock compared) in ``func``,
``safe`` and ``shift``, with the spare cells and the decap cells in the layout, and wrote
runs/signoff.csv. The SDCs read back alone, the scan shift of the final netlist, the four-state test and the
crossing assertions pass. The clock script does not: the core domain's skew with the SRAM clock
pins counted is 0.620 ns at the slow corner against the specification's 0.6 ns, so ``make
signoff`` ended with an error after the sign-off's verdict. That miss is the first open item below.

Release 1.1 (r17, commit 8a3cbf9) stays buildable from its commit.

Changes from 1.1
================

The RTL, the constraints, the outline and the locked limits are those of 1.1. The layout gains
three things.

- Spare cells. 910 spares in 70 clusters (14,987 um2, with 280 tie cells) are placed after global
  placement, where the logic is. Their inputs are tied low and their outputs left open, so they
  are in no path, chain or tree (integration notes, Spare cells; design review F17).
- Decap. The fill puts ``sg13g2_decap_8`` and ``sg13g2_decap_4`` into every gap of four sites or
  more, and plain fill into the rest (F18).
- An antenna screen at a cumulative ratio of 180, below the kit's 200, whose gates get diodes in the
  same repair as the kit's violations (F19).

A metal-only ECO stage (``make eco-metal``) comes with the release and was tried once on its layout
(runs/r19-metal-eco-trial.rst). Nothing of the trial is released.

Figures against 1.1
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r17 (1.1)
     - r19 (1.2)
   * - Setup, func at the slow corner (safe, shift)
     - +0.164 ns (+2.806, +2.843)
     - +0.114 ns (+2.807, +2.859)
   * - Hold, worst of every mode and corner
     - +0.071 ns
     - +0.094 ns
   * - Insertion, func slow, core and memory (safe)
     - 2.334, 2.154 ns (2.477, 2.512)
     - 2.377, 2.207 ns (2.522, 2.534)
   * - Skew, core registers alone and with the SRAM clock pins, slow corner
     - 0.180, 0.560 ns
     - 0.256, 0.620 ns (over the 0.6 ns limit)
   * - Skew, memory domain, slow corner
     - 0.259 ns
     - 0.279 ns
   * - Utilization after detailed placement
     - 58.77%
     - 59.28%
   * - Placed cells and utilization at the end (sign-off, no fill or decap)
     - 61,311, 62.15%
     - 62,547, 62.67%
   * - Spare cells, tie cells, area
     - none
     - 910, 280, 14,987 um2
   * - Decap cells, area
     - none
     - 74,377, 856,402 um2
   * - Antenna diodes in the layout
     - 117
     - 148
   * - Global-route overflow at the fresh route
     - 13
     - 7
   * - Wire, vias
     - 5.203 m, 613,328
     - 5.244 m, 619,625
   * - Power at the workload
     - 126.7 mW
     - 126.8 mW
   * - Static drop, VDD and VSS
     - 0.35%, 0.60% (7.2 mV)
     - 0.39%, 0.58% (7.0 mV)

Power at the workload by group
==============================

The sign-off's power check on the release database (typical corner, the bench's ``workload``
activity, extracted parasitics) gives these groups, which are the baseline for later power work.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - r17 (mW)
     - r19 (mW)
   * - Clock network
     - 57.25
     - 57.27
   * - Registers (sequential)
     - 59.43
     - 59.45
   * - SRAMs
     - 7.15
     - 7.15
   * - Other logic (combinational)
     - 2.91
     - 2.97
   * - Total (leakage 0.02 and 0.07 mW within it)
     - 126.75
     - 126.84

The clock network is the tree's buffers, the clock gates and the root muxes. Registers are the
flops and latches, their clock pins included. Other logic is every other standard cell. Decap adds
only leakage. A dynamic drop was not measured.

Contents
========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, top ``dmc_top``
     - ``rtl/``
   * - Specification, interface, integration notes, design review
     - ``doc/``
   * - Testbench with its SDRAM and PHY models, reference model, Murphi models
     - ``tb/``, ``model/``
   * - Constraints for ``func``, ``safe`` and ``shift``
     - ``constraints/``
   * - Flow from synthesis to GDS, with the ECO round and the metal-only ECO stage
     - ``flow/``, driven by ``make``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``
   * - Hand-off views: GDS, LEF, netlist, SPEF per corner, SDC per mode, timing model per mode
       and corner, clock reports
     - ``make views``, in ``build/r19/views`` for this release
   * - Run records and the recorded sign-off figures
     - ``runs/``

Open items
==========

Each stands in the README with its figure.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause
   * - Core-domain skew with the SRAM clock pins counted (clock script)
     - 0.620 ns at the slow corner against 0.6 ns
     - The core registers' arrivals spread over 0.256 ns against r17's 0.180 ns once the spares
       changed the placement, while the SRAM clock pins keep the lead that their read data needs.
       The sign-off's own clock check passes.
   * - Mode switch on the final netlist
     - low pulses of 3.480 ns (slow) and 3.535 ns (fast) against 3.571 ns (core), 4.903 and 4.975 ns against 5.000 ns (memory), on r17's netlist
     - The root mux path falls later than it rises. r19's netlist was not run.
   * - Global-route overflow
     - 7 in r19
     - Metal4 in the channels between the SRAM pairs. The detailed router settles it.
   * - Antenna deck in its stricter reading (not a sign-off check)
     - two nets at 226.6 and 223.8 against 200
     - Gates inside the SRAMs ``wb3`` and ``wb2``, reached through the SRAM's own wiring, which
       the flow's checker cannot see. The SRAM inputs have no diodes of their own.
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
   * - Dynamic supply drop
     - not measured
     - Only the static drop is measured.
