e1 to e3: fences for the port stores and the arbitration
=========================================================

Three placement trials from r11's netlist and floorplan, in folders ``build/pexp/e1`` to ``e3``,
each run to global route and judged there. They used the kit's wire values, before the fit of
the rc-fit record, so their routed estimates read better than an extraction would. None went on
to detailed routing. Timing at the slow corner with the flow constraints, in ns.

Cause looked for
----------------

r09's worst path ran from ``u_port2.mask_pick[10]`` to ``cf_entry[15]``: each port holds 1,024
mask flops (``mask_store``), read through a 32-way AND-OR into the pattern generator and on to
the command entry in one core clock. In r11 the stores sat far from the generator:

.. list-table::
   :header-rows: 1

   * - Registers (r11 ``groute.odb``)
     - x range (um)
     - y range (um)
   * - ``u_port0.mask_store`` (1,024)
     - 35 to 611
     - 151 to 639
   * - ``u_port3.mask_store`` (1,024)
     - 1621 to 2214
     - 246 to 730
   * - ``u_cpg`` (42)
     - 867 to 1080
     - 1172 to 1270
   * - ``u_cmd_fifo.storage`` (496)
     - 823 to 1390
     - 208 to 631

Nothing pulls a store south: each port connects to its own north pins, to the arbiter and
generator, and to its pair of write and read buffers. The stores are about 29% of the cells,
and the north band is full, so the placer put them in whatever room was free, down the west
and east gaps and into the read-pair channels.

The global router's worst spot in every run is Metal4 at the north mouth of the spine, near
(1070 to 1190, 920 to 1040) um. A FastRoute map of r11's ``cts.odb`` also showed horizontal
overflow over the SRAMs, where Metal5 is the only layer. Of the 2,942 nets that cross an SRAM on
Metal5, 331 were tie nets: the tie split grouped loads across the whole width and tied the BIST
pins of neighbouring SRAMs together.

Trials
------

e1 fenced the four stores side by side in the north band with their ``mask_pick`` registers,
the arbiter, credit and pattern generator in a middle column, and the command FIFO in the spine,
all for global placement only. e2 moved the FIFO to the south band under the spine, next to the
scheduler, and split tie loads within one column between SRAMs. e3 put each port's queue and
store in one column under its own pins at a fill of 0.70.

.. list-table::
   :header-rows: 1

   * - Step
     - r11
     - e1
     - e2
     - e3
   * - Repair stage: WNS, TNS, endpoints
     - +0.182, 0, 0
     - -0.543, -1.91, 14
     - -0.253, -1.28, 21
     - -1.16, stopped
   * - First global route: overflow, setup
     - 274, -1.700
     - 215, -0.925
     - 142, -0.676
     -
   * - Fresh global route: overflow
     - 291
     - 208
     - 182
     -
   * - Fresh global route: WNS, TNS, endpoints
     - -0.182, -1.48, 31
     - -0.957, -10.0, 70
     - -0.591, -51.9, 134
     -
   * - Fresh global route: hold
     - +0.036
     - +0.027
     - -0.038
     -

The fences took the mask path from -1.31 to +1.84 ns at global route (e1), but the worst paths
moved inside the ports (``read_pointer`` to ``first_row``, ``ungranted``, ``count``), since the
store fences pushed the queues of ports 1 and 2 out of the band into the SRAM gaps. The whole
of each port does not fit in the band (2,455 um of columns in a 2,242 um band at 0.62).

Decision
--------

The fences are not taken: the ports' logic (about 758,000 um2 in a north band of 1,117,000 um2)
must partly sit in the SRAM passages whichever way it is fenced, and every trial was worse in
total than r11. The tie split within columns is taken, since it removes the tie nets over the
SRAMs and no trial lost timing by it. Zero overflow was not reached. Soft blockages or a lower
density at the mouths of the spine and gaps were not tried.
