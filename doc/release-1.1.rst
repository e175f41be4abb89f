=========================
Lorandite-DMC release 1.1
=========================

Release 1.1 is the block ``dmc`` of run r17, built by ``make signoff`` from a clean checkout of
commit 8a3cbf9 into an empty build folder. The sign-off command reports SIGNOFF PASS in ``func``,
``safe`` and ``shift``: setup and hold met in every mode and corner (setup +0.164 ns in ``func``
at the slow corner, hold +0.071 ns at worst), the gate-level bench, electrical, clocks, antennas,
parasitics, power (126.7 mW), drop (0.60% at most a rail), DRC, LVS and routing, recorded in
runs/signoff.csv. The clock script, the SDCs read back alone, the scan shift of the final netlist,
the four-state test and the crossing assertions pass. The mode-switch test on the final netlist
does not pass its pulse limit (below), and that limit is the specification's.

Changes from 1.0
================

The RTL, the constraints, the floorplan and every flow stage up to the clock tree are those of
1.0, and the tree database is the same file. Global routing keeps the whole of Metal4 and Metal5
instead of 85% (design review F15), which takes the overflow from 370 to 13 and the fresh global
route from -0.842 to +0.155 ns. The ECO round then had little to do (39 cells new and 13 resized,
against 47 and 81), setup rose from +0.096 to +0.164 ns, and hold fell from +0.105 to +0.071 ns,
still met. The views carry one SPEF a corner, scaled as the sign-off scales it, and each timing
abstract and clock report reads its corner's (F16). The layout is new, so the integration notes'
clock table, power and drop come from r17.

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
   * - Flow from synthesis to GDS, with the ECO round
     - ``flow/``, driven by ``make``
   * - Sign-off configuration, locked limits and open items
     - ``signoff/``
   * - Hand-off views: GDS, LEF, netlist, SPEF per corner, SDC per mode, timing model per mode
       and corner, clock reports
     - ``make views``, in ``build/r17/views`` for this release
   * - Mode-switch simulation, on the RTL and on a final netlist with SDF
     - ``make modeswitch``, ``make modeswitch-netlist``, record ``runs/modeswitch.rst``
   * - Run records and the recorded sign-off figures
     - ``runs/``

The outline is 2262.24 by 1508.22 um with the pins of the integration notes, as in 1.0.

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
     - low pulses of 3.480 ns (slow) and 3.535 ns (fast) against 3.571 ns (core), 4.903 and 4.975 ns against 5.000 ns (memory), on r17's netlist
     - The root mux path falls later than it rises, on every pulse, switching or not, so every
       low pulse of the fast sources is short of half the period. Every switch completes and
       every request is answered in order (runs/modeswitch.rst).
   * - Global-route overflow
     - 13 in r17
     - Metal4 in the channels between the SRAM pairs. The detailed router settles it to no
       violation.
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
   * - Mutants by the design's own bench at this commit
     - 90%, control 85% (30 of 30 and 20 of 20 with the three extra runs)
     - The extra runs are not counted at a release. From 30e022c on, their scenarios run in the
       main bench, which alone then kills 30 of 30 and 20 of 20.
