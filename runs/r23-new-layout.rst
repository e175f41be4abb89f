r23: the new layout of the repaired RTL
=======================================

Folder ``build/r23``. The flow ran from a clean checkout of b849b16 into an empty folder through
detailed routing. The ECO round then gave -0.063 ns (runs/r20-repairs-trial.rst), the round gained
a setup margin of 0.1 ns at feac2a2, and ``make signoff FLOW_OUT=build/r23`` ran again in the same
checkout at feac2a2. Synthesis to detailed routing were kept by their content keys, since
feac2a2 changes nothing they read, and the ECO round, the final views, the project's own checks
and the sign-off ran at feac2a2. Timing at the slow corner, hold at the fast corner, in ns.

What is in it
-------------

The RTL carries the repairs of design review F20 to F24 and the credit counters' final select
(440ab7e). The tree stage cuts the SRAM clock chain to 0.80 ns of estimated skew and makes chain
buffers ``buf_4`` down to 0.70 ns, the ECO round sizes them on extracted parasitics, and the
sign-off configuration names only the merged top bits of the buffer pointers among its Gray
crossings.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (release 1.2)
     - r23
   * - Cells synthesized (Yosys count)
     - 44,501
     - 43,914
   * - Spare clusters and cells
     - 70 and 910
     - 68 and 884
   * - Utilization after detailed placement
     - 59.3%
     - 59%
   * - Tree stage: chain buffers cut and made ``buf_4``, estimated skew with the SRAM pins
     - 6 and none, 0.782
     - 5 and 1, 0.669
   * - Global route overflow, first and fresh
     - 7
     - 3 and 4
   * - Detailed routing after the antenna round: violations, diodes and jumpers
     - 14, 143 and 7
     - 6, 141 and 2
   * - ECO round before: setup, hold, slew or capacitance misses
     - +0.111, +0.059, 112
     - -0.113, +0.068, 112
   * - ECO round: SRAM chain sizing, extracted skew with the SRAM pins
     - none
     - ``delaybuf_11`` made ``buf_16`` again, 0.329 to 0.394 expected
   * - ECO round: cells new and resized, nets routed again, violations left
     - 60 and 13, 187, none
     - 47 and 21, 203, none
   * - ECO round after: setup, hold, misses
     - +0.114, +0.116, 18
     - -0.048, +0.105, 6
   * - Clock script, slow corner: core skew alone and with the SRAM pins, memory skew
     - 0.256, 0.620 (fails), 0.279
     - 0.173, 0.385, 0.353
   * - Clock script: most insertion, func core and memory, safe core and memory
     - 2.377, 2.207, 2.522, 2.534
     - 2.370, 2.265, 2.513, 2.596
   * - Decap cells at the end
     - 74,377
     - 74,624

The clock script now passes in every mode and corner. The setup miss is on three mask-select
endpoints of ports 2 and 3 (``u_port2.mask_pick[9]`` -0.05, ``[25]`` -0.04,
``u_port3.mask_pick[14]`` 0.00), on paths from the command FIFO's full flag through the grant's
take and the port's grant head to the mask select. The full flag's clock arrives late (2.395 ns
against a mean of 2.28 ns). The round's repair read +0.102 ns with its margin, and the nets routed
again read 0.15 ns slower extracted.

Sign-off
--------

``make signoff`` ran the views, the clock script (every mode and corner within limits), the scan
shift of the final netlist (8 chains, 10,057 registers), the four-state test and the crossing
assertions, all passing, and then the sign-off command. Its slack check fails on one item::

    FAIL  slack        62 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.047636 ns (at least 0), u_cmd_fifo.full_flag/Q to
          u_port2.mask_pick[9]/D; 3 of 20528 endpoints miss, by 0.09242 ns in all

The whole run ended with::

    PASS  drc          3 of 3 items passed, 2228 s
    SIGNOFF FAIL dmc (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure, antenna, bench (17 of 17),
coverage, mutants (29 of 30 and 20 of 20), crossings (11 of 11, with the narrowed waiver), grid,
equiv, macros, parasitics, electrical, corners, power, gatesim (22 of 22), rtl, ir, lvs, routing,
sdc, constrained, clocks, exceptions and drc (0 violations). ``make signoff`` took 68 minutes
from the ECO round on and ended with an error because of the slack check. The record file that
the command wrote in the checkout was not taken into runs/signoff.csv, which keeps release 1.2's
recorded run.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r19 (release 1.2)
     - r23
   * - Setup, func, safe and shift at the slow corner
     - +0.114, +2.807, +2.859
     - -0.048, +2.758, +2.758
   * - Hold, worst
     - +0.094 (shift fast)
     - +0.099 (func fast, ``phy_rdata[30]``)
   * - Power at the workload (clock, sequential, SRAMs, combinational)
     - 126.8 mW (57.3, 59.5, 7.2, 3.0)
     - 129.8 mW (60.4, 59.5, 7.2, 2.8)
   * - Static drop, worst rail
     - 0.58% (7.0 mV)
     - 0.46% (5.6 mV)
   * - Cells synthesized (sign-off), placed, utilization
     - 44,493, 62,547, 62.67%
     - 43,906, 61,860, 62.61%
   * - Wire, vias
     - 5.244 m, 619,625
     - 5.121 m, 614,562

Not run on r23: the mode-switch test on the final netlist, the stricter kit antenna deck, and a
dynamic drop.

Skew stage
----------

All three failing paths start at ``u_cmd_fifo.full_flag``, which has 3.133 ns of setup at its
input and 0.249 ns of hold at its output, and whose leaf buffer (``clkbuf_leaf_473``) adds 0.121 ns.
Its clock pin was moved onto the branch net above that buffer (five loads, six with the flop), and
the two clock nets were routed again, in a scratch copy of r23's ECO database. Detailed routing
ended with no violation, and the flow's extraction then read +0.029 ns of setup and +0.105 ns of
hold. flow/skew.tcl makes that move a stage after the ECO round, for every register that
launches a remaining miss and has the slack for it. Its first run inside ``make signoff``
(2ac9a90) stopped in OpenSTA on a freed path object, and the stage now reads the startpoints first
(0093a3c).

The stage inside ``make signoff``
--------------------------------

``make signoff FLOW_OUT=build/r23`` then ran once more in the same checkout at 0093a3c, from the
skew stage on. The stage moved the full flag and routed the two nets with no violation. The clock
script failed in every mode and corner on its own rule::

    clock: func slow: register clock pin u_cmd_fifo.full_flag/CLK on net clknet_8_98__leaf_clk_core_regs, which drives 5 tree buffers

Its limits held (core skew with the SRAM pins 0.385 ns, least register arrival 2.161 ns against
2.197 ns before the move). The scan shift, the four-state test and the crossing assertions passed.
The sign-off passed every check, deck DRC included (0 violations, 2812 s), but one item of slack, which was the pending row for the setup
miss, now with nothing under it::

    FAIL  slack        63 of 64 items passed, 219 s
          fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row dmc:slack:setup/func/slow_1p08V_125C: remove the row

The row was removed, and ``signoff run --only lock,design,parasitics,slack`` on the same database
(out ``build/signoff/dmc-r23-slack``) passed 63 of 63 items with setup +0.029 ns and hold
+0.099 ns. That run is partial, so no run has printed SIGNOFF PASS on this layout yet.
