r06: source nets without the tree builder's buffers
===================================================

The ``cts`` stage of the next run, tried on the placed database of r05 (build folder ``fix2``).
After the tree is built, the buffers that the tree builder put on the source nets are taken out
(11 cells). ``clk_core_src`` and ``clk_mem_src`` then drive their gates directly, and ``clk_safe``
gets a trunk placed by script: a ``sg13g2_buf_16`` at the core mux for the core side's eight
sinks, and three repeaters down the spine to the memory mux for the memory side's eight.

The database also carried a trial of the placement repair without rebuffer chains, which r05
records as not kept, so its setup slack (-1.18 ns after the tree) says nothing about this change.

The clock script at the slow corner, with placement parasitics:

.. code-block:: text

   dmc clock tree, mode func, corner slow, placement estimates (ns)
   domain   clock          registers  to_mux     min    mean     max    skew
   core     clk_core_src        8762   0.757   2.141   2.380   2.629   0.489
   memory   clk_mem_src         1116   0.763   1.883   2.049   2.442   0.559
   dmc clock tree, mode safe, corner slow, placement estimates (ns)
   core     clk_safe            8762   0.907   2.291   2.530   2.779   0.489
   memory   clk_safe            1116   1.222   2.343   2.508   2.901   0.559

.. list-table::
   :header-rows: 1

   * - Worst insertion, slow corner (ns)
     - r04
     - r05
     - r06
   * - func, core
     - 3.69
     - 2.85
     - 2.63
   * - func, memory
     - 3.05
     - 2.66
     - 2.44
   * - safe, core
     - 4.00
     - 3.12
     - 2.78
   * - safe, memory
     - 3.28
     - 2.88
     - 2.90

``func`` is now inside 2.7 ns in both domains. In ``safe`` the core domain misses by 0.08 ns and
the memory domain by 0.20 ns, most of it in the 1.1 mm from the ``clk_safe`` pin on the north
edge down the spine to the memory mux (1.22 ns from the pin to the mux output). Skew is
unchanged and inside 0.6 ns. The change is kept. Routed parasitics have not been read.
