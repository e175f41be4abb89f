=========================
Lorandite-DMC release 1.0
=========================

Release 1.0 is the block ``dmc`` as built by ``make signoff`` at commit 9460e2c, run r13. It is
not signed off: the sign-off command reports setup and electrical misses that are listed below
with their figures and causes. Chip integration can start floorplanning, clocking and power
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

Each stands in ``signoff/pending`` or in the README with its figure. Figures are from r13's ECO
round on its own extraction until the sign-off report of r13 replaces them.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Item
     - Figure
     - Cause
   * - Setup in ``func`` at the slow corner
     - -0.410 ns after the ECO round (-0.609 before)
     - Port 3's mask selection reaches the command entry across about 1 mm of wire in one core
       clock, and SRAM read data (5.6 ns clock-to-output) travel to ``rb_rdata`` placed beside
       the port multiplexers. Fences for the ports were tried and lost more elsewhere (runs
       e1 to e3). A register on the port-to-command-FIFO path, which the latency target allows,
       and ``rb_rdata`` in the SRAM pin channels were not run.
   * - Slew and capacitance against the flow's 1.0 ns edge bound
     - 43 pins after the ECO round
     - Long nets of the same paths.
   * - Global-route overflow
     - 488 in r13 (291 in r11, 182 at best in e2)
     - The SRAM columns leave little room across the block, and the pin buffers sit in the
       channels. The detailed router and the ECO round settle the overflow to no violation.
   * - Mode switch on the final netlist
     - low pulses of 3.479 ns against 3.571 ns (r09's netlist, slow corner)
     - The root mux path falls 90 ps later than it rises, on every pulse, switching or not. With
       every cell annotated, one read beat came back unknown from a register without reset
       (four-state pessimism) and the SDRAM model reported an ACT within tRP in the drain, not
       yet traced (runs/modeswitch.rst).
   * - A third memory reset with an incomplete write in the newer failed-write count
     - answers a complete write with an error
     - Needs a master that holds a response through two DRAM initializations (specification,
       Memory reset alone).
