r14: the mask registered at its port, SRAM clocks ahead, detoured nets buffered
===============================================================================

Folder ``build/r14``, sign-off in ``build/signoff/dmc-r14``. The flow ran from a clean checkout of
0978676 through detailed routing. The ECO round and everything after it ran at 1fd013a, whose
flow differs only in the ECO script, so every stage is what 1fd013a builds from a clean checkout
(the stages are keyed by the content of their inputs). Timing at the slow corner with the flow
constraints, hold at the fast corner, in ns.

What changed against r13
------------------------

r13 missed setup by 0.473 ns on two classes of path, and both were attacked at their cause.

- **Write mask.** Port 3's mask selection reached the command entry across about 1 mm of wire in
  the clock that emits the burst. Each port now registers the mask beside its 32-slot store, and
  the pattern generator merges it into the entry one clock after the burst leaves. The FIFO takes
  the merged mask in the clock of the push, so entries and push clocks are unchanged and the
  request latency stays at 5 core clocks (design review F10).
- **SRAM clock.** The tree builder had balanced the core side's SRAM clock pins 0.2 ns after the
  latest register with a chain of delay buffers, while the SRAM's clock-to-output is 5.6 ns. The
  tree step now takes buffers out of that chain, the most closely spaced first, until the pins
  come 0.6 ns earlier (seven of eleven here). The SRAM inputs had 2.4 ns or more to spare in r13
  (design review F11).
- The clock script counts SRAM clock pins in skew and insertion. On r13's tree stage with the
  whole chain taken out it fails (core skew 1.433 ns with the SRAMs, placement estimates), and on
  the same stage as built it passes (0.387 ns).

Checks of the RTL change
------------------------

The command FIFO's write stream (clock, write pointer and entry of every push) was written from
14 bench runs on the former RTL (800435c) and on the new one, and compared. The traces are equal
in every run, 16,654 pushes in all. With the late merge cut off for one port's writes, the traces
differ from line 50 of ``mixed`` seed 1, so the comparison sees such a fault. The bench passes 17 of
17 and the mutants 30 of 30 on the new RTL (control 20 of 20, 90% and 85% by the design's own
bench alone, as before). Synthesis gives 44,501 cells, 1,287 more than r13, of which 133 are the
new registers.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step
     - r13
     - r14
   * - Repair stage (placement estimates): setup, utilization
     - +0.01, 58%
     - +0.03, 59%
   * - Tree stage: setup, hold
     - -0.39, +0.11
     - -0.05, +0.12
   * - First global route: wire overflow, setup
     - 437, -1.290
     - 341, -0.583
   * - Global-route repair: setup, hold, utilization
     - -0.18, +0.12, 62%
     - +0.10, +0.12, 62%
   * - Fresh global route: wire overflow, setup, hold
     - 488, -0.413, -0.045
     - 370, -1.322, +0.107
   * - Detailed routing after the antenna round: violations, diodes
     - 31, 145
     - 8, 112 (and 2 jumpers)
   * - Extracted, before the ECO round: setup, hold, misses of the 1.0 ns bound
     - -0.609, -0.094, 183
     - -1.098, +0.102, 139
   * - First ECO round (script of 0978676): setup, hold, misses after
     - -0.410, +0.109, 43
     - -0.699, +0.120, 18
   * - ECO round of 1fd013a: cells new and resized, nets routed again, violations
     - 
     - 45 and 31, 213, none after the first routing call
   * - After the ECO round of 1fd013a, own extraction: setup, hold, misses
     - 
     - +0.067, +0.120, 15

Both of r13's path classes are gone: the SRAM read data and the command entry no longer appear
among the paths within 0.15 ns of failing.

The detoured net
----------------

The fresh global route read -1.322 ns where the repair stage before it had left +0.10. Every
failing path ran from the command FIFO's full flag through the generator's emit decision into
port 3's mask address (``u_port3.mask_pick``), and one net carried the loss::

    Startpoint: u_cmd_fifo.full_flag
    Endpoint: u_port3.mask_pick[30]
         1    0.394    1.933    1.322    7.601 v _49581_/Y (sg13g2_nand2_2)
         1    0.012    0.397    0.795    8.396 ^ _49582_/Y (sg13g2_o21ai_1)
                                        -0.699   slack (VIOLATED)

The NAND gate sits beside the generator at (1367, 1108) um and its one load at (1366, 714) um,
393 um south, with an SRAM column between them. The router took the net round the column, and
its 0.39 pF gave 1.9 ns edges. The repairs size and buffer by their own wire estimate, which sees
393 um, and the rebuffering failed on the net (RSZ-0075, makeBufferedNet failed). The first ECO
round left the 32 mask address bits at -0.699 ns and nothing else failing.

The ECO round now gives a buf_16 beside each driver on a failing path whose edge exceeds 1.0 ns,
for all of its loads. It found that one driver (1.918 ns), and the round ended at +0.067 ns. The
closest paths left run in the memory domain, from the FIFO's read pointer into the write buffer's
queued masks (``u_wbuf.queue_mask[108]``, +0.067 ns); six endpoints lie within 0.15 ns.

Sign-off
--------

From ``make signoff`` at 1fd013a (views, own checks and the sign-off with ``-j 14``), which ended
with ``SIGNOFF OPEN dmc (not signed off): 27 passed; open: slack`` and wrote runs/signoff.csv::

    PASS  gatesim      22 of 22 items passed, 1129 s
    PASS  electrical   28 of 28 items passed, 436 s
    OPEN  slack        61 of 63 items passed, 448 s
          fail setup/func/slow_1p08V_125C: -0.49231 ns (at least 0), u_cmd_fifo.rd_bin[2]/Q to u_wbuf.queue_mask[108]/D; 87 of 20526 endpoints miss, by 14.05 ns in all
          fail hold/safe/fast_1p32V_m40C: -0.013097 ns (at least 0), core_link_state[1]/Q_N to u_mem_link.peer_sync.first_stage[1]/D; 1 of 20516 endpoints miss, by 0.0131 ns in all
    PASS  clocks       18 of 18 items passed, 1156 s
    PASS  drc          3 of 3 items passed, 5451 s

Every check but slack passed: the gate-level bench (with the bench fixed after r13), electrical
with no pending row, clocks (port register skew 0.045 ns core and 0.214 ns memory at the slow
corner, clock-pin slew 35 ps), antenna, parasitics, power (126.6 mW on the workload), drop (0.35%
VDD, 0.33% VSS), routing, LVS, equivalence, crossings, coverage and mutants, and the deck DRC in
5,451 s. Of the project's own checks the clock script failed (below). The views, the SDCs read
back alone, the scan shift of the final netlist (8 chains over 1,555 cycles), the four-state test
and the crossing assertions passed. The sign-off counts 44,481 cells without buffers and ties.

Sign-off against the flow's own figures
---------------------------------------

The sign-off read setup -0.492 ns on 87 endpoints in ``func`` at the slow corner, from the
command FIFO's read pointer into the write buffer's queued masks (``u_cmd_fifo.rd_bin[2]`` to
``u_wbuf.queue_mask[108]``), where the ECO round had read +0.067 ns. The sign-off's extraction is
the flow's own, line for line (the typical corner's SPEF equals ``final/dmc_top.spef`` but for its
date), and it scales capacitance by 1.12 at the slow corner and 0.88 at the fast one through the
SPEF's capacitance unit. The flow timed every corner on the nominal values. The path runs through
chains of buf_2 fanout buffers driving 50 to 190 fF, which the 12% weighs on most::

     2  172.8369    0.8859    0.9259    3.0199 v u_cmd_fifo.rd_bin[2]/Q (sg13g2_sdfrbp_1)
     4   85.4939    0.2373    0.5929    3.6128 v fanout9183/X (sg13g2_buf_2)
     8  191.6609    0.6149    0.5490    6.7322 ^ fanout6090/X (sg13g2_buf_2)
                                        -0.4923   slack (VIOLATED)

Timed on copies of the ECO round's SPEF with the capacitance unit set to 1.12 and 0.88 pF, the
same database reads -0.492 ns and 87 failing endpoints, as the sign-off does.

Hold missed by 0.013 ns on one endpoint in ``safe`` at the fast corner, from a link state bit to
the memory side's first synchronizer stage (``core_link_state[1]`` to
``u_mem_link.peer_sync.first_stage[1]``). The flow times the fast sources only, where that
crossing's hold is cut, so no stage repaired it.

The clock script failed skew in every mode at the slow corner once the SRAM clock pins are
counted: the pins came 0.92 ns earlier than in r13, not the 0.6 ns that the tree step estimated,
and led the latest register by 0.70 ns against the domain's 0.6 ns. Registers alone spread by
0.169 ns, and the typical and fast corners pass (0.502 and 0.383 ns with the SRAMs).

What did not improve
--------------------

- Overflow fell from 488 to 370 but is not zero, and the fresh global route still reads worse
  than the repair stage before it, here by 1.4 ns on the one detoured net. The placement put the
  port's address decoding on the far side of an SRAM column from the generator, and no stage
  before routing sees such a detour.

Layout picture ``r14-routed.png``.
