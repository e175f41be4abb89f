=========================
Lorandite-DMC release 1.0
=========================

Release 1.0 is the block ``dmc`` as built by ``make signoff`` at commit 1fd013a, run r14. It is
not signed off. The sign-off command reports setup and hold misses, listed below, and the
project's clock script fails skew at the slow corner once the SRAM clock pins are counted. Every
other check passes, among them the gate-level bench, electrical, clocks, antennas, parasitics,
power (126.6 mW), drop (0.35% at most a rail), DRC, LVS and routing: SIGNOFF OPEN with 27 checks passing and slack open, recorded in
runs/signoff.csv. Chip integration can start floorplanning, clocking and power planning from its
views, and should expect the block's internal timing to change in the next release, not its pins,
outline, clocks or port budgets.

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
     - ``make views``, in ``build/r14/views`` for this release
   * - Mode-switch simulation, on the RTL and on a final netlist with SDF
     - ``make modeswitch``, ``make modeswitch-netlist``, record ``runs/modeswitch.rst``
   * - Run records and the recorded sign-off figures
     - ``runs/``

The outline is 2262.24 by 1508.22 um with the pins of the integration notes, and stays so.

Open items
==========

Each stands in ``signoff/pending`` or in the README with its figure. Figures are from r14's
sign-off unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause
   * - Setup in ``func`` at the slow corner
     - -0.492 ns, 87 endpoints, 14.05 ns in all
     - The command FIFO's read pointer fans out through chains of small buffers into the write
       buffer's queued masks (memory domain). The flow timed it at +0.067 ns on the extraction's
       nominal capacitance, where the sign-off scales capacitance by 1.12 at the slow corner. The
       flow after this release times each corner as the sign-off does.
   * - Hold in ``safe`` at the fast corner
     - -0.013 ns, one endpoint
     - A link state bit into the memory side's first synchronizer stage. In safe mode both roots
       run from ``clk_safe`` and this hold is timed, but the flow times the fast sources only,
       where it is cut. The flow after this release keeps a 0.4 ns floor on the data delay into
       every synchronizer's first stage.
   * - Skew with the SRAM clock pins, slow corner
     - 0.700 ns against 0.6 ns in every mode (registers alone 0.169 ns)
     - The tree step put the core side's SRAM clocks 0.92 ns earlier, against the 0.6 ns that
       its estimate gave. The flow after this release cuts 0.5 ns by the estimate.
   * - Global-route overflow
     - 370 in r14 (488 in r13)
     - The SRAM columns leave little room across the block, and the pin buffers sit in the
       channels. The detailed router and the ECO round settle the overflow to no violation.
   * - Mode switch on the final netlist
     - low pulses of 3.481 ns (slow) and 3.536 ns (fast) against 3.571 ns (core), 4.904 and
       4.967 ns against 5.000 ns (memory), r14's netlist
     - The root mux path falls about 90 ps later than it rises, on every pulse, switching or not.
       Every switch completes and every request is answered in order (runs/modeswitch.rst).
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
