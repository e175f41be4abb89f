=========================
Lorandite-DMC release 1.0
=========================

Release 1.0 is the block ``dmc`` of run r15. ``make signoff`` built the flow, the views and the
project's own checks at commit 2647878, and the sign-off command ran at 1f458b3, which differs
from it only in the pending list. The sign-off command reports SIGNOFF PASS in ``func``, ``safe``
and ``shift``: setup and hold met in every mode and corner (setup +0.096 ns, hold +0.105 ns), the
gate-level bench, electrical, clocks, antennas, parasitics, power (126.7 mW), drop (0.59% at
most a rail), DRC, LVS and routing, recorded in runs/signoff.csv. The clock script, the SDCs read
back alone, the scan shift of the final netlist, the four-state test and the crossing assertions
pass. The mode-switch test on the final netlist does not pass its pulse limit (below), and that
limit is the specification's.

Run r16 built release 1.0 again with ``make signoff`` from a clean checkout of c44ef5a, a
single commit that holds r15's flow and adds one SPEF a corner to the views. Every database from
synthesis to the final one is identical to r15's byte for byte, and its sign-off ended with
SIGNOFF PASS, 29 checks passing with the lock check (runs/r16-clean-checkout.rst). Release 1.1 (r17) follows this one.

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
   * - Hand-off views: GDS, LEF, netlist, SPEF, SDC per mode, timing model per mode and corner,
       clock reports
     - ``make views``, in ``build/r15/views`` for this release
   * - Mode-switch simulation, on the RTL and on a final netlist with SDF
     - ``make modeswitch``, ``make modeswitch-netlist``, record ``runs/modeswitch.rst``
   * - Run records and the recorded sign-off figures
     - ``runs/``

The outline is 2262.24 by 1508.22 um with the pins of the integration notes, and stays so.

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
     - the run on r15's netlist had not ended at this commit; on r14's netlist, low pulses of 3.481 ns (slow) and 3.536 ns (fast) against 3.571 ns (core), 4.904 and 4.967 ns against 5.000 ns (memory)
     - The root mux path falls later than it rises, on every pulse, switching or not, so every
       low pulse of the fast sources is short of half the period. Every switch completes and
       every request is answered in order (runs/modeswitch.rst).
   * - Global-route overflow
     - 370 in r15
     - The SRAM columns leave little room across the block, and the pin buffers sit in the
       channels. The detailed router and the ECO round settle the overflow to no violation, and
       the ECO round buffers the nets that the router takes round an SRAM column.
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
   * - Mutants by the design's own bench
     - 90%, control 85% (30 of 30 with the three extra runs)
     - The extra bench runs ``arbitration``, ``link_margin`` and ``mem_resets_close`` are not
       counted by the sign-off at a release.

Run r14 was the release candidate before r15. Its sign-off ended with SIGNOFF OPEN (setup
-0.492 ns, hold -0.013 ns) because the flow timed every corner on nominal capacitance and left
safe mode's hold on the crossings untimed (runs/r14-mask-and-sram-clock.rst).
