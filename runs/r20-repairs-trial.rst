r20: the repaired RTL through the ECO round, and the SRAM clock lead
===================================================================

Folder ``build/r20``, from a clean checkout of daa7254: the RTL repairs of the core reset during a
crossing (``bus_idle``), the completed counts sized from ``QUEUE_DEPTH``, tWR of 0 and the memory
reset taken into the core as data, with the tree stage's new cut of the SRAM clock chain. The flow
ran to the clock reports. The views and the sign-off were not run. Beside it, r19's netlist was
run again from the tree stage with the same cut (folder ``build/base`` of a scratch checkout of
f4632b5 with 23b149f's tree stage), to see what the cut does on a known placement. Timing at the
slow corner with the flow constraints, in ns.

SRAM clock lead
---------------

r19 cut the SRAM clock chain by a fixed 0.5 ns of its own estimate and came to 0.620 ns of core
skew with the SRAM pins counted, over the 0.6 ns limit. The tree stage now cuts for as long as that
skew stays within 0.70 ns by its estimate. On r19's netlist this kept one more chain buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r19's netlist from the tree stage
     - r20
   * - Tree stage: buffers cut, estimated skew with the SRAM pins
     - 6, 0.782
     - 5, 0.689
     - 4, 0.625
   * - Clock script, func slow: registers (least to most), SRAM pins
     - 2.121 to 2.377, 1.757 to 1.796
     - 2.128 to 2.311, 1.841 to 1.881
     - 2.131 to 2.339, 1.941 to 1.984
   * - Clock script, func slow: skew with the SRAM pins
     - 0.620 (fails)
     - 0.470
     - 0.399
   * - ECO round: setup before and after, worst path after
     - +0.111, +0.114
     - +0.020, +0.025, ``rb_rdata[39]`` (SRAM read data)
     - -0.367, -0.308, ``u_arbiter.holding``

The estimate read the extracted skew at 0.79 (r19) and 0.68 (rerun) of its value, and the latest
register moved by 0.07 ns between runs on one placement. A cut on the estimate alone cannot land
within the 0.1 ns between the skew limit and the read data's needs, which gave only +0.025 ns on
the rerun and 0.00 ns in r20 (``rb_rdata[1]``). The lead is now set in the ECO round on extracted
parasitics (f0776d2). The tree stage cuts the chain to 0.80 ns of estimated skew and then makes
chain buffers ``buf_4`` until it is within 0.70 ns. The ECO round tries every master of every chain
buffer in the timer and sizes them for the most lead within 0.57 ns. On r20's placed database the
new tree stage cut five buffers and made one ``buf_4`` (0.662 estimated).

A first version of the ECO step took chain buffers out. On the rerun of r19's netlist it read
0.466 ns and took one out for 0.564 ns expected, but the global router, in its incremental mode,
then stopped on the merged net::

    [ERROR GRT-0265] Segment 3 of net delaynet_2_clk_core_src is not a horizontal/vertical line or via.

So the ECO step only sizes buffers. Its trial masters are read in the timer and undone, and the
step checks that the arrivals are unchanged afterwards.

Arbiter loop
------------

r20 missed setup by 0.308 ns after its ECO round, on the loop from the command FIFO's full flag
through the grant's take and port 2's credit counter back to the arbiter's ``holding`` register.
The loop was already -0.86 ns after placement and -1.05 ns after the tree, and no repair mended
it. The credit registers had moved to the west edge next to the configuration registers (mean x of
229 um, against 504 um in the rerun of r19's netlist), 1,000 um from the arbiter at x = 1,243 um, so
the loop crossed the block twice. Port 2's credit subtractor sat in the middle of it::

    u_cmd_fifo.full_flag/CLK (1162, 835)          2.380   launch
    _48695_ nor3 (1357, 1017)                     4.209
    _48703_ nand2, port 2's credit (354, 1055)    5.035
    _48744_ nor4 (360, 1070)                      7.774
    u_arbiter.holding/D (1243, 1032)              9.110   required 8.802

Holding the 48 credit registers at the top of the spine for global placement (a trial from r20's
grid, to the repair stage only) made the loop worse (-1.14 ns) and moved the worst path into port
0 (-1.43 ns), so it was not taken. A timing-driven global placement was stopped unfinished. The
fix is in the RTL (440ab7e): each credit counter forms both outcomes, with and without the take,
from its flops, and the take only selects between them, as the ports' counts already did. The
module's function is unchanged (yosys equivalence of the old and new module, all 121 points
proven; a copy with ``>=`` in place of ``>`` fails it).

r22 and the first ECO round of r23
----------------------------------

r22 (a clean checkout of f0776d2, with the credit change and the sizing step) met the arbiter loop:
its placed timing read -0.22 ns on port 2's mask selects instead of -0.86 ns on the loop. Its tree
stage cut four chain buffers and stopped at ``delaybuf_0`` (0.23 ns, over the target), so no
``buf_4`` was left for the ECO round to size up, and the extracted skew with the SRAM pins was
0.386 ns. The ECO round's three routing calls kept one to three shorts of a core clock leaf net
with VSS on Metal5 near (2078, 766) um, and the run was stopped in its antenna rounds. The tree
stage now skips a buffer whose cut would pass 0.80 ns and tries the next (b849b16).

r23 (a clean checkout of b849b16) cut five chain buffers and made one ``buf_4`` (0.669 ns
estimated). Its ECO round read:

.. list-table::
   :header-rows: 1

   * - Figure
     - r23, first ECO round
   * - Before: setup, hold, slew or capacitance misses
     - -0.113, +0.068, 112
   * - Core skew with the SRAM pins, extracted; sizing chosen
     - 0.329 ns; ``delaybuf_11`` made ``buf_16`` again, 0.394 ns expected
   * - Cells new and resized, nets routed again, routing violations
     - 47 and 21, 197, none after the first call
   * - After: setup, hold, misses
     - -0.063 (``u_port2.mask_pick[9]`` and ``[25]``, ``u_port3.mask_pick[14]``), +0.105, 6

The round's repair had read +0.031 ns before the changed nets were routed again. The ECO round now
repairs to a margin of 0.1 ns (feac2a2), and r23's folder was run on from the ECO round at that
commit, with every earlier stage kept by its content key.

The extracted skew came to about half of the tree stage's estimate in r23 (0.329 against 0.669 ns),
against two thirds to four fifths before, so the SRAM pins keep less lead than the limit would
allow. The read data is not the worst path in r23.

Other figures
-------------

Synthesis gave 44,072 cells (Yosys count, against 44,501 for r19's RTL). Global route overflow was
6, and 3 at the fresh route. Detailed routing ended with 15 violations after its antenna round
(116 kit violations and 161 gates over the screen's 180 before it), and the ECO round's routing with
none. Hold was +0.119 ns after the ECO round.

Not run: the views, the project's own checks other than the clock script, and the sign-off.
