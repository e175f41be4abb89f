=========================
Lorandite-DMC release 1.0
=========================

Release 1.0 is the block ``dmc`` as built by ``make signoff`` at commit 9460e2c, run r13. It is
not signed off: the sign-off command reports a setup miss, and one gate-level failure that was
found to be the bench's and is fixed since, both listed below. Hold, electrical, clocks, antennas, parasitics, power (126 mW),
drop (0.37% a rail), DRC, LVS, routing and the project's own checks pass: SIGNOFF FAIL with 25
checks passing, recorded in runs/signoff.csv. Chip integration can start floorplanning, clocking and power
planning from its views, and should expect the block's internal timing to change in the next
release, not its pins, outline, clocks or port budgets.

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
     - ``make views``, in ``build/r13/views`` for this release
   * - Mode-switch simulation, on the RTL and on a final netlist with SDF
     - ``make modeswitch``, ``make modeswitch-netlist``, record ``runs/modeswitch.rst``
   * - Run records and the recorded sign-off figures
     - ``runs/``

The outline is 2262.24 by 1508.22 um with the pins of the integration notes, and stays so.

Open items
==========

Each stands in ``signoff/pending`` or in the README with its figure. Figures are from r13's
sign-off unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause
   * - Setup in ``func`` at the slow corner
     - -0.473 ns, 108 endpoints, 13.96 ns in all
     - SRAM read data (5.6 ns clock-to-output, the SRAM clocked 0.43 ns after the capture
       register) travel to ``rb_rdata`` beside the port multiplexers, and port 3's mask selection
       reaches the command entry across about 1 mm of wire in one core clock. Fenced ports (e1
       to e3) and capture registers at the SRAM pins (x14) lost more than they gained. A register
       on the port-to-command-FIFO path, which the latency target allows, and an earlier SRAM
       clock were not run.
   * - Gate-level bench of the final netlist
     - ``mem_reset`` failed with seed 2 in r13
     - A bench fault, fixed after the release run: the bench counted a write with no enabled byte
       as complete in the DRAM and refused its error answer after a memory reset, which the
       specification allows. The block is unchanged.
   * - Global-route overflow
     - 488 in r13 (291 in r11, 182 at best in e2)
     - The SRAM columns leave little room across the block, and the pin buffers sit in the
       channels. The detailed router and the ECO round settle the overflow to no violation.
   * - Mode switch on the final netlist
     - low pulses of 3.479 ns against 3.571 ns (core) and 4.913 against 5.000 ns (memory), r13's
       netlist at the slow corner
     - The root mux path falls about 90 ps later than it rises, on every pulse, switching or not.
       Every switch completes and every request is answered in order (runs/modeswitch.rst).
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
