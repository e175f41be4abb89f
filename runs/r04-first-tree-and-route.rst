r04: first clock trees and first global route
=============================================

Commit 89871be (flow) on the RTL of 49b0538 less its last arbiter change, build folder ``rel``.
The run took the placed database through the new ``cts`` stage and into global routing. It
decided three things: the trunk buffer spacing, the fixing of the root cells, and that the
floorplan's power grid over the SRAMs blocks routing across them.

Clock trees
-----------

The trees were built with trunk buffers every 100 um and leaf clusters of 60 um. The clock script,
run on the ``cts`` database with placement parasitics, read at the slow corner:

.. code-block:: text

   dmc clock tree, mode func, corner slow, placement estimates (ns)
   domain   clock          registers  to_mux     min    mean     max    skew
   core     clk_core_src        8761   1.260   3.284   3.466   3.686   0.403
   memory   clk_mem_src         1116   1.079   2.568   2.735   3.050   0.482
   dmc clock tree, mode safe, corner slow, placement estimates (ns)
   core     clk_safe            8761   1.569   3.593   3.774   3.995   0.403
   memory   clk_safe            1116   1.312   2.801   2.968   3.283   0.482

Skew is inside 0.6 ns in both domains, but insertion misses 2.7 ns by 1.0 ns in the core domain.
The expanded clock path of a core register shows two causes:

.. code-block:: text

     1    0.100    0.323    0.338    0.844 ^ u_core_clock.root_or/X (sg13g2_or2_2)
     2    0.046    0.169    0.479    1.323 ^ u_core_clock.root_mux/X (sg13g2_mux2_2)
     1    0.053    0.040    0.127    1.851 ^ clkbuf_1_0_1_clk_core_regs/X (sg13g2_buf_16)
     ...  (19 buffers from the root mux to the leaf)
     8    0.040    0.038    0.132    3.591 ^ clkbuf_leaf_419_clk_core_regs/X (sg13g2_buf_16)

* The OR gate drives 0.1 pF because the root mux had left its row. The stage had released the
  root cells from their fixed places so that the wider cells could be legalized, and the mux
  ended 550 um south of the OR gate (core) and 210 um north of it (memory).
* Trunk buffers every 100 um put four buffers in series on each trunk segment, nineteen levels
  in all.

Fixes for the next run: the root rows are packed again from their west end and stay fixed, and
the trunk takes a buffer every 300 um with leaf clusters of 80 um.

Setup after the tree was -0.49 ns on the arbiter's grant register (``grant_bursts[2]``), through
the new credit hold term. That term is now registered a clock early (commit 49b0538). Hold was
repaired to +0.04 ns at the fast corner with 824 buffers, and utilization rose to 61%.

Global route
------------

Thirty minutes of the router's overflow iterations had not converged. A short route of the same
database (three iterations, congestion allowed) gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          239500        147026           61.39%             1 /  7 / 458
   Metal3          411687        234541           56.97%             3 /  1 / 5741
   Metal4          581886        200742           34.50%             1 /  5 / 1868
   Metal5          730884        136626           18.69%             7 /  2 / 6479
   Total          1963957        718935           36.61%            12 / 15 / 14546

Every horizontal overflow lies over an SRAM, and 9,229 of the 14,546 are in cells with no
horizontal capacity at all. The SRAMs block Metal3 by their own obstruction, which the plan
expected, so Metal5 is the only horizontal layer across the columns. The macro grid joins each
of the SRAM's Metal4 supply stripes to the TopMetal1 straps above by a via stack of 2.2 by 4.4 um,
and turned upright the stripes run east to west about every 6 um. The four strap columns over each
SRAM therefore carry an almost unbroken column of Metal5 pads, which closes Metal5 across the
SRAM. Freeing more of Metal3 and Metal5 in the gaps (adjustments 0.15 and 0.1) only lowered the
overflow to 10,676.

What follows: the routing stage accepts the remaining overflow for this first full pass, so that
the run reaches detailed routing and sign-off. The cause is in the floorplan's grid. The via
stacks must leave Metal5 tracks across each SRAM, either by fewer strap columns over the SRAMs
with the drop checked, or by joining only every second supply stripe.

Not run: detailed routing of this database, and extracted timing.
