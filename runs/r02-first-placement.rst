r02: first placement of the full design
=======================================

Run on commit 74b1759 at QUEUE_DEPTH 16 (``make place``): synthesis, floorplan with the eight
SRAMs turned upright in four pairs, scan replacement, power grid, global placement, chain
stitching, ``repair_design`` and detailed placement. No timing repair and no clock tree yet, so
clocks are ideal and parasitics are placement estimates.

Pin access on the turned SRAMs passed: every SRAM pin got an access point, all of them short
Metal2 stubs, so the plan's fallback to unturned SRAMs was not needed.

.. list-table:: Placed timing, slow corner for setup, fast for hold (ns)
   :header-rows: 1

   * - Mode
     - Group
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - clk_core_src
     - -7.78
     - -3226
     - -0.057
   * - func
     - clk_mem_src
     - -4.76
     - -1113
     - 0.003
   * - func
     - reset recovery
     - -0.61
     - -8.2
     - 0.025
   * - safe
     - worst
     - 2.56
     - 0
     - -0.057
   * - shift
     - worst
     - 2.59
     - 0
     - -0.057

The func misses are not logic depth. ``repair_design`` built chains of ``sg13g2_buf_1`` on the
high-fanout nets (the reset tree, the command FIFO read pointer, the arbiter grant), for example
nine buffers in a row on the core reset before a recovery check:

.. code-block:: text

   fanout1817/X (sg13g2_buf_1)   1.330  2.147
   fanout1816/X (sg13g2_buf_1)   1.189  3.336
   ...
   u_port2.mask_pick[6]/RESET_B  7.202 data arrival   -0.605 slack (VIOLATED)

The next run adds timing repair after global placement and fixes the buffering.

A trial clock tree on the placed design estimated the insertion from the clock pin through the
mux to the registers at the slow corner: core 2.57 to 3.06 ns and memory 2.23 to 2.59 ns in func,
core 2.84 to 3.32 ns and memory 3.01 to 3.36 ns in safe. The pin to mux part alone was 1.1 to
1.9 ns against the 0.5 ns of the budget, so the muxes and the ``clk_safe`` trunk are not yet where
the plan puts them. These figures are estimates; the clock stage will measure them.

.. figure:: r02-placement.png

   Placed cells by unit (ports 0 to 3 red, orange, green, purple; other core logic blue; buffer
   control cyan; memory side brown; clock muxes pink) around the eight SRAMs (grey).

The picture shows the ports' logic spreading below the SRAM columns into the south band, far from
the request pins on the north edge, because each port's read and write rows reach the pin edges
of its pairs along their whole height.
