r13: the whole flow with fitted wire values and SRAM pin buffers
=================================================================

Folder ``build/r13``, sign-off in ``build/signoff/dmc-r13``. The flow ran from synthesis to the ECO round from a clean checkout of
2fda28e, and ``make signoff`` then ran the final stage, the views, the project's own checks and
the sign-off from a clean checkout of 9460e2c in the same folder. The flow scripts, constraints,
RTL and sign-off configuration of the two commits are the same (later commits changed the
bench's models, tests and documents only), and every stage is keyed by the content of its
inputs, so no stage ran twice. Timing at the slow corner with the flow constraints, hold at the
fast corner, in ns.

What changed against r11
------------------------

- The RTL change for two memory resets close together (43,214 cells synthesized, 42,935 in r11).
- Wire values of the estimates fitted to r11's extraction, sourced in every estimating stage.
- A buffer at every SRAM signal pin in its pin channel (256 outputs, 400 inputs), kept through
  repair.
- Tie loads grouped within one column between SRAMs.
- A leaf buffer for each register that the tree builder left alone on a branch net (14), and the
  builder's dummy loads left on ``clk_safe``.
- Setup repaired with 0.1 ns of margin at global route, and hold timed in safe mode on the
  crossings.
- The ECO round routes by the incremental global route and repairs antennas for up to three
  rounds.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - r11
     - r13
   * - Repair stage (placement estimates): setup, area
     - +0.18 (kit values), 58%
     - +0.01 (fitted values), 58%
   * - Tree stage: setup, hold
     - not kept
     - -0.39, +0.11
   * - First global route: wire overflow, setup
     - 274, -1.700
     - 437, -1.290
   * - Global-route repair: setup, hold, utilization
     - -0.04, +0.12, 61%
     - -0.18, +0.12, 62%
   * - Fresh global route: wire overflow, setup, hold
     - 291, -0.182 (kit values)
     - 488, -0.413, -0.045 (fitted values)
   * - Detailed routing after the antenna round: violations, diodes
     - 20, 109
     - 31, 145
   * - Extracted, before the ECO round: setup, hold, misses of the 1.0 ns bound
     - -0.693, +0.004, 451
     - -0.609, -0.094, 183
   * - ECO round: cells new and resized, nets routed again
     - 145 and 101, 542
     - 76 and 41, 303
   * - ECO round's routing: violations by iteration, antenna nets left
     - 8,576 ... 0 in 13, 1 net
     - 1,467, 254, 229, 15, 6, 6, 3, 0, none
   * - After the ECO round, own extraction: setup, hold, misses
     - -0.337, +0.113, 77
     - -0.410, +0.109, 43

The fitted values read the fresh global route 0.20 ns better than the extraction here, against
0.04 ns on r11, where they were fitted. The netlist changed between the two by the SRAM pin
buffers, and the worst paths are now wire chains across the die rather than slow edges.

Worst paths
-----------

Extracted, before the ECO round::

    Startpoint: u_port3.mask_pick[29]
    Endpoint: cf_entry[14] (rising edge-triggered flip-flop clocked by clk_core_src)
         8    0.332    0.535    0.543    3.123 ^ fanout7100/X (sg13g2_buf_4)
         1    0.030    0.657    0.682    8.036 ^ _60953_/Y (sg13g2_a221oi_1)
         1    0.004    0.053    0.111    9.319 ^ _60954_/X (sg13g2_a21o_1)
                                        -0.609   slack (VIOLATED)

    Startpoint: rb1.macro (rising edge-triggered flip-flop clocked by clk_core_src)
    Endpoint: rb_rdata[32] (rising edge-triggered flip-flop clocked by clk_core_src)
                       0.149    0.000    2.425 ^ rb1.macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
         1    0.017    0.084    5.616    8.041 ^ rb1.macro/B_DOUT[0] (RM_IHPSG13_2P_256x32_c2_bm_bist)
         1    0.183    0.080    0.142    8.183 ^ rb1_macro_B_DOUT_0_buffer974/X (sg13g2_buf_16)
                       0.059    0.012    9.107 ^ rb_rdata[32]/D (sg13g2_sdfrbp_1)
                                        -0.423   slack (VIOLATED)

The first class runs from port 3's mask selection on the east side to the command entry in the
middle of the north band, about 1 mm of buffered wire in one core clock; ports 0 and 3 sit down
the west and east sides as in r11 (layout picture ``r13-routed.png``). The second starts at an
SRAM whose clock-to-output is 5.6 ns at the slow corner, clocked 0.43 ns later than the register
it feeds, and spends the rest on the wire to ``rb_rdata``, which the placer put beside the port
multiplexers rather than at the SRAM pins.

What the fixes did
------------------

- With the SRAM pin buffers, the misses of the 1.0 ns edge bound before the ECO round fell from
  451 to 183, and to 43 after it. The sign-off's electrical check says which remain.
- The tree step's leaf buffers and the antenna rounds did what they were for (14 registers
  buffered, no antenna net left after the ECO round).
- The 400 SRAM input buffers and the tie split did not lower the overflow: it rose from 291 to
  488. The router's reported bottleneck moved from the spine mouth (gcell 149, 138, about 1073 by
  994 um) to gcell 237, 90, about 1706 by 648 um, at the west edge of ``rb2``. The input buffers
  sit in the same pin channels that carry the columns' wires, which is the likely cause; no run
  has separated it from the other changes.

Sign-off
--------

From ``make signoff`` (views, own checks and the sign-off with ``-j 14``). The project's checks
passed: clock report in every mode and corner (skew 0.177 ns core, 0.229 ns memory, insertion at
most 2.438 ns in safe at the slow corner), the three SDCs read back alone, scan shift of the final
netlist (8 chains over 1,532 cycles), four-state and crossing assertions. From the sign-off::

    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   28 of 29 items passed
          fail pending/*: nothing fails under the pending row dmc:electrical: remove the row
    OPEN  slack        62 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.47251 ns (at least 0), rb1.macro/B_DOUT[0] to rb_rdata[32]/D; 108 of 20260 endpoints miss, by 13.96 ns in all
    FAIL  gatesim      21 of 22 items passed
          fail final/test=mem_reset: fails from seed2: BENCH FAIL: port 1 16-byte write at 0x01003d60 (request 250): answered {last 1 write 1 err 1} in interconnect clock 172645, an error although complete in the DRAM before the memory reset
    PASS  clocks       18 of 18 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed

Electrical, clocks and antenna pass for the first time: the SRAM pin buffers, the leaf buffers of
lone registers and the antenna rounds did what they were for. Setup is the one timing miss left,
with the SRAM read path now the worst.

The gate-level failure is the bench's. With ``+verilator+rand+reset+2`` every flop starts from a
random value, and the bench times its memory resets from the design's activity, so the two
netlists saw different reset schedules (the ``SIGNOFF reset`` line is a monitor of
``rst_core_n``, not a reset of its own). Request 250 was a 16-byte write with no enabled byte,
accepted while the DRAM was initializing, and a memory reset came before its slot was passed. The
block answered it with an error, as the specification asks for a write that is not complete, but
the bench counted a write with no enabled byte as complete in the DRAM. The same failure came on
the RTL in 9 of 180 seeds with random start values. The bench now needs an enabled byte to count a
write as complete, and ``mem_reset`` sends such a write before a close reset on purpose; the final
netlist of r13 then passes seed 2.

Drop (0.37% on each rail at 126 mW), LVS, rtl and the deck DRC (4,236 s) passed too. The run
ended with ``SIGNOFF FAIL dmc (not signed off): 25 passed; failed: gatesim, electrical; open:
slack`` and wrote runs/signoff.csv. Electrical failed only on its pending row, which the ECO
round's own figures had called for.

Not closed, and next
--------------------

Setup stays at about -0.4 ns after one ECO round. The mask path needs either the port logic
placed near the pattern generator, which the fences of e1 to e3 could not do without losing
more elsewhere, or the register on the port-to-command-FIFO path that the latency target leaves
room for (5 core clocks measured against 6). The SRAM read path needs its capture register closer to the
SRAM, and the SRAM clocked no later than that register. Registers moved into the pin channels
tripled the overflow (x14), so the channels' other cells must leave first, or the SRAM's clock
must come earlier (useful skew on its clock pin).
