r03: placed timing within target
================================

Run on commit 87d664e (``make place``, QUEUE_DEPTH 8, 8 threads). The slow corner carries the scan
flops, 5% OCV derates and the specification's uncertainties; clocks are ideal and parasitics are
placement estimates. Hold is read at the fast corner.

Cause. The IHP Liberty allows 2.5 ns of slew and 0.3 pF on every output, so only the fanout limit of
8 ever bound, and ``repair_design`` split each high-fanout net with its smallest buffer at 0.4 to
0.5 ns a level. The same limits let a drive-1 gate drive 700 um of wire, 2 ns on a cross-die net.

Fix. A repair stage after chain stitching keeps ``sg13g2_buf_1`` out of repair, caps wires at 400 um
and runs ``repair_timing`` with a 0.2 ns setup margin on the platform's wire RC. Four RTL paths were
cut without changing cycle behaviour at the ports: configuration beats leave the port through a
register, address checks are made as a beat enters the skid buffer, the write mask is picked by a
one-hot select built from flops, the FIFO full flag is registered, and the core's run flag has six
registered copies. The latency to the command FIFO stays at 5 core clocks. The outline was pinned at
2262.24 by 1508.22 um: 998,700 um² of scan-replaced cells plus 770,100 um² of SRAM at 53% needs
3,337,400 um², which on rows and sites at 1.5:1 gives 53.1%.

.. list-table:: Before (74b1759 at depth 8, after repair_design) and after (ns)
   :header-rows: 1

   * - Item
     - Before
     - After
   * - func clk_core_src setup WNS / TNS
     - -7.19 / about -3300
     - +0.142 / 0
   * - func clk_mem_src setup WNS
     - -1.50
     - +0.295
   * - func reset recovery
     - -0.17
     - +3.24
   * - safe setup worst (core, memory, clk_safe)
     - met
     - +2.62, +3.86, +8.75
   * - hold worst, every mode
     - -0.057
     - -0.163
   * - instances
     - about 51,800
     - 53,862 (9,249 buffers)
   * - utilization
     - 55%
     - 53.1% starting, 56.9% with buffers

The remaining worst core path runs from ``u_cpg.busy`` through the generator's next-state decision to
``u_port0.mask_pick`` at the far end of the north band; the worst memory path is the command FIFO's
8:1 read mux into the scheduler's issue loop. The hold misses are the SRAM data and address inputs of
wb0, wb1 and wb3, left for the clock-tree stage.

A trial clock tree, not saved, estimated the insertion from pin through mux to the registers. Both
muxes are already where the plan puts them (core at 1131, 1247 um and memory at 1131, 412 um).

.. list-table:: Estimated insertion at the slow corner (ns)
   :header-rows: 1

   * - Mode, domain
     - Pin to mux
     - Mean
     - Max
     - Skew
   * - func, core
     - 1.12
     - 2.75
     - 3.15
     - 0.57
   * - func, memory
     - 1.08
     - 2.37
     - 2.96
     - 0.78
   * - safe, core
     - 1.38
     - 3.00
     - 3.41
     - 0.57
   * - safe, memory
     - 1.84
     - 3.13
     - 3.72
     - 0.78

The 2.7 ns insertion and, in the memory domain, the 0.6 ns skew are missed by this estimate. The
``sg13g2_mux2_1`` test mux drives 0.10 pF and takes 0.58 ns of it, so the clock stage will drive the
root from a stronger cell. The early sign-off on this database passed (SIGNOFF PARTIAL), with its note
that three hold cuts on synchronizer inputs rest on our own reasoning.

.. figure:: r03-placement.png

   Placed cells by unit around the eight SRAMs, as in r02.

Not checked here: routing, real clock trees, parasitics from extraction, and hold repair.
