r01: trial synthesis and the queue depth
========================================

Run on commit 74b1759 (flow ``make synth``), slow-corner Liberty, flops mapped to
``sg13g2_dfrbp_1`` so that each has a scan twin. The whole design was synthesized at three
queue depths.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - Cells (with 8 SRAMs)
   * - 8
     - 42,410
   * - 16
     - 47,525
   * - 24
     - 51,574

Each step of 8 entries costs about 4,600 cells, so the depth alone cannot bring the block near the
planned 30,000 instances. Most of the size is in the four ports (about 7,800 instances each at
depth 8), and about half of a port is the store of 32-bit write masks for its 32 write slots.
We set QUEUE_DEPTH to 8, the value nearest 30,000, and corrected the planned size in the
specification to about 42,000 cells. Depth 8 does not limit the 64-byte read stream, which
needs about three requests in flight (see the bench's ``workload`` run).

Not checked here: the effect of depth 8 on the mixed workloads' latency, which the bench does not
measure.
