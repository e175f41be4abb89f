r05: first pass from a clean checkout, stopped in global routing
================================================================

``make signoff`` from a clean checkout of commit d4189eb, with the root rows fixed, trunk
buffers every 300 um and every second SRAM via stack taken out (r04). The run passed synthesis,
placement and the clock trees, and was stopped after 70 minutes in the first global route, which
was not converging. No database was detailed-routed, so the whole sign-off did not run.

Clock trees
-----------

The clock script on the ``cts`` database, with placement parasitics, at the slow corner:

.. code-block:: text

   dmc clock tree, mode func, corner slow, placement estimates (ns)
   domain   clock          registers  to_mux     min    mean     max    skew
   core     clk_core_src        8762   0.981   2.365   2.605   2.854   0.489
   memory   clk_mem_src         1116   0.983   2.104   2.269   2.663   0.559
   dmc clock tree, mode safe, corner slow, placement estimates (ns)
   core     clk_safe            8762   1.250   2.633   2.873   3.122   0.489
   memory   clk_safe            1116   1.200   2.321   2.487   2.880   0.559

Against r04 the core domain's worst insertion fell from 3.69 to 2.85 ns in ``func``, and skew
stays inside 0.6 ns in both domains. Insertion still misses 2.7 ns by 0.15 ns in ``func`` and by
0.42 ns in ``safe``. The sources of the rest, from the tree's own structure:

* The tree builder buffers each source net as a tree of its own, rooted at the centre of its
  sinks. Two buffers (0.26 ns) stand between ``clk_core_src`` and its gate, and the root of
  ``clk_safe`` lies in the spine at y = 831 um, midway between the muxes, so the core side runs
  400 um south and back. That is the 0.27 ns by which ``safe`` is worse than ``func``.
* The register tree's root buffer stands at the centre of its registers, 457 um south of the
  core mux, so the mux drives 0.1 pF (0.38 ns).

Setup after the tree
--------------------

Setup after the tree's repair was -0.53 ns, on a path through 22 ``rebuffer`` cells in a row:

.. code-block:: text

     1    0.005    0.038    0.172    5.251 v rebuffer9638/X (sg13g2_buf_2)
     1    0.003    0.030    0.111    5.362 v rebuffer9594/X (sg13g2_buf_2)
     ...
     1    0.011    0.046    0.129    7.530 v rebuffer9431/X (sg13g2_buf_2)

The chain was made by the setup repair after placement, on a side path of a fanout tree, and
costs 2.5 ns. Hold was repaired to +0.05 ns with 663 buffers.

A first answer was tried on the same placed database: chains of three or more rebuffer cells
(29 cells) were taken out after the setup repair, which then ran again without new buffers. The
placed setup slack fell from -0.05 to -0.71 ns (both with the 0.2 ns repair margin), so the chains
do carry load isolation that sizing alone cannot replace, and the change was not kept. The path
stays open.

For the clock insertion, the next run takes the source nets' tree buffers out after the tree is
built, lets the fast pins drive their gates directly, and gives ``clk_safe`` a trunk placed by
script, one buffer at each mux and repeaters down the spine.

Global route
------------

The router spent 70 minutes in its overflow iterations, then dropped the clock nets' non-default
rules and started them again, and the run was stopped there. Short routes of the placed database
before the tree (three iterations, congestion allowed) separate the causes:

.. list-table::
   :header-rows: 1

   * - Placed database, power grid over the SRAMs, layer adjustments
     - Overflow
     - Metal3
     - Metal5
   * - Every via stack, adjustments 0.65, 0.5, 0.15, 0.15
     - 3,831
     - 884
     - 2,579
   * - Every second via stack (this run)
     - 3,062
     - 895
     - 1,879
   * - No supply shapes over the SRAMs at all
     - 1,857
     - 799
     - 844
   * - Every second via stack, no adjustments
     - 1,303
     - 87
     - 996

All the overflow lies over the SRAM columns, and in most of those cells the router sees no
horizontal capacity at all, although the SRAM view obstructs only Metal1 to Metal4 and Metal5 is
free there once the supply shapes are gone. Taking the grid's via stacks out halves the overflow
but leaves about a thousand on Metal5 that nothing in the grid explains. The cause of the missing
Metal5 capacity over the SRAMs is not found yet, and until it is the route cannot converge. The
next steps are to read the router's capacity over one SRAM cell by cell, and to compare with an
SRAM left unturned.

.. image:: r05-clock-trees.png
   :width: 600

The placement after the tree (ports 0 to 3 red, orange, green and purple, other core logic blue,
buffer control cyan, memory side brown, clock muxes pink, SRAMs grey) shows where the crossing
demand comes from. The placer has spread each port's logic well into the SRAM band: port 0 down the
west flank, ports 1 and 3 into the gaps and the east flank, and buffer control across the south.
Nets between those cells and the rest of their port cross the SRAM columns, where Metal5 is the
only horizontal layer. Soft blockages between the columns, except the planned pin channels, would
keep that logic in the bands. A first trial on the database after global placement (three
iterations, every second via stack, the flow's adjustments) supports this, without curing it:

.. list-table::
   :header-rows: 1

   * - Global placement
     - Overflow
     - Metal3
     - Metal5
   * - As in this run
     - 2,405
     - 542
     - 1,599
   * - Soft blockages over the flanks, the gaps between pairs and the spine, in the SRAM band
     - 1,486
     - 210
     - 1,025

The overflow still lies over the SRAMs, spread evenly along their height, and scan stitching adds
about 650 more (3,062 after stitching). The trial is not in the flow yet. Reading the router's
capacity over an SRAM is still the next step, since about a thousand overflows on Metal5 remain
where the SRAMs leave Metal5 free.

The other global router
-----------------------

OpenROAD's second global router (``global_route -use_cugr``) was run on the same databases. It
reports its overflow in its own terms (wire overflow), so the figures compare only roughly:

.. code-block:: text

   after global placement:   Total wire overflow:   17     Bottleneck: (3, 171, 207)   11 s
   after the clock tree:     Total wire overflow:   325    Bottleneck: (3, 175, 207)   15 s

Where the first router found thousands of overflows over the SRAMs and did not converge in 70
minutes, this one routes the tree's database in 15 seconds with a few hundred, and its bottleneck
is a Metal4 cell at the north edge near the centre (about x = 1260 um), where the request port and
clock pins crowd, not over the SRAMs. That points at the first router's capacity model over the
turned SRAMs rather than at the floorplan. The next run tries the route stage with this router,
judged at global route as before.

A first trial of the route stage with this router for the first route, on the clock-tree database
(build folder ``cugr``, not in the flow yet), ran the repair steps and their incremental routes
without an error. The first route gave a wire overflow of 425 in 11 seconds, and the incremental
routes after the repairs still ended with congestion. At the routed estimates, setup was -0.555 ns
after repair, again on the command FIFO entry path through the rebuffer chain, 359 endpoints
needed hold repair, and 511 nets broke the antenna rule before repair. The session ended during
the antenna repair, so detailed routing of this database was not tried.
