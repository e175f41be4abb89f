r17: global routing keeps the whole of Metal4 and Metal5
========================================================

Folder ``build/r17``. ``make signoff`` ran from a clean checkout of 8a3cbf9 into an empty build
folder: the flow to GDS, the views, the project's own checks and the sign-off command with
``--record``. Timing at the slow corner with the flow constraints, hold at the fast corner, in ns.

Cause
-----

Every run since r05 went into detailed routing with a global-route overflow of 270 to 370, and
the fresh global route of each read about 1 ns worse than the repair before it, on nets that the
router had taken round an SRAM column. The flow held back 65% of Metal2, 50% of Metal3 and 15% of
Metal4 and Metal5 from the global router, for the detailed router's sake. ``make groute-trial``
routes a saved stage again with other adjustments and saves nothing. On r15's tree database (the
same file as r17's, byte for byte) it gave:

.. list-table:: Global route of r15's tree database, cugr
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Wire overflow
     - Bottleneck (layer, x, y in 7.2 um gcells)
   * - 0.65
     - 0.5
     - 0.15
     - 0.15
     - 340 (r15's setting)
     - Metal4, 237, 122
   * - 0.75
     - 0.6
     - 0.15
     - 0.15
     - 324
     - Metal4, 149, 138
   * - 0.5
     - 0.35
     - 0.15
     - 0.15
     - 612
     - Metal4, 237, 111
   * - 0.3
     - 0.2
     - 0.1
     - 0.1
     - 1042
     - Metal4, 75, 134
   * - 0.65
     - 0.5
     - 0.3
     - 0.3
     - 4513
     - Metal4, 148, 125
   * - 0.65
     - 0.5
     - 0.08
     - 0.08
     - 87
     - Metal4, 237, 123
   * - 0.65
     - 0.5
     - 0
     - 0.15
     - 13
     - Metal4, 75, 132
   * - 0.65
     - 0.5
     - 0
     - 0
     - 5 (r17's setting)
     - Metal4, 148, 134
   * - 0.65
     - 0.45
     - 0
     - 0
     - 8
     - Metal4, 164, 118
   * - 0.7
     - 0.5
     - 0
     - 0
     - 2
     - Metal4, 220, 121
   * - 0.75
     - 0.55
     - 0
     - 0
     - 1
     - Metal4, 237, 123

Every bottleneck is on Metal4, and the overflow follows the Metal4 adjustment alone: giving
Metal2 and Metal3 more room made it worse, since the router then used them more and still had
to cross on Metal4. The bottlenecks lie at x = 540, 1066, 1181, 1584 and 1706 um, the back edges
of the SRAM pairs, in the channels between one pair and the next, from y = 800 to 990 um, near
the top of the columns. The SRAM pins face each other inside a pair, so every net between the
logic of two pairs crosses one of these channels. Its vertical layers there are Metal2, of which
the router is given a third for the sake of pin access, and Metal4.

Fix
---

The global router keeps the whole of Metal4 and Metal5 (``route_adjustments`` Metal4 0, Metal5
0); Metal2 and Metal3 keep their reserve. The settings tried besides the one taken were judged
at the first global route only. The one taken was also carried through the global-route repair
and the fresh route of a trial folder, and r17 repeats them exactly.

Figures
-------

The stages up to the clock tree are r15's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Step
     - r15
     - r17
   * - Tree stage: setup, hold
     - +0.05, +0.11
     - +0.05, +0.11 (same database)
   * - First global route: wire overflow, setup, hold
     - 340, -0.299, -0.026
     - 5, +0.085, -0.010
   * - Global-route repair: setup, hold, utilization
     - +0.12, +0.12, 62%
     - +0.12, +0.12, 62%
   * - Fresh global route: wire overflow, setup, hold
     - 370, -0.842, +0.066
     - 13, +0.155, +0.095
   * - Detailed routing: wire length, antenna diodes, violations after the antenna round
     - 5.41 m, 125, 4
     - 5.21 m, 117 and 4 jumpers, 9
   * - Before the ECO round, extracted: setup, hold, slew or capacitance misses of the 1.0 ns bound
     - -0.819, +0.087, 210
     - +0.164, +0.099, 122
   * - ECO round: drivers buffered for detours, cells new and resized, nets routed again
     - 1, 47 and 81, 334
     - 0, 39 and 13, 133
   * - After the ECO round: setup, hold, misses
     - +0.096, +0.120, 47
     - +0.164, +0.118, 23
   * - Sign-off: setup func slow, safe slow, shift slow
     - +0.096, +2.711, +2.711
     - +0.164, +2.806, +2.843
   * - Sign-off: worst hold
     - +0.105 (shift, fast)
     - +0.071 (shift, fast)
   * - Clock script, slow corner: core skew of the registers, with the SRAM clock pins
     - 0.202, 0.555 (corner SPEF, r16)
     - 0.180, 0.560
   * - Power on the workload, drop VDD and VSS
     - 126.7 mW, 0.35% and 0.59%
     - 126.7 mW, 0.35% and 0.60%

Detailed routing took as many passes as r15's and about the same time (23 minutes). The
database met setup and hold before the ECO round, whose work was the slew and capacitance misses,
and no driver needed a buffer for a detour. The worst hold of the sign-off is now on port 1's
inputs into its skid buffer in ``shift`` at the fast corner (``p1_req_addr[21]``, +0.071 ns,
where r15 had +0.106 ns on the same pin), and stays met. Why the new routes took that margin has
not been traced.

Sign-off
--------

``make signoff`` built the views and ran the project's own checks, which passed: each SDC read
back alone (the ``func`` SDC reads +0.164 ns there), the clock script in every mode and corner,
the scan shift of the final netlist (8 chains over 1,555 cycles), the four-state test and the
crossing assertions. The sign-off command then ended with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 372 s
    PASS  slack        63 of 63 items passed, 380 s
    PASS  clocks       18 of 18 items passed, 913 s
    PASS  gatesim      22 of 22 items passed, 957 s
    PASS  lvs          10 of 10 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 4118 s
    SIGNOFF PASS dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and wrote runs/signoff.csv. The whole ``make signoff`` took 2.9 hours (10,416 s) from the empty
folder, beside r16.

The clock script's release report, slow corner (``dmc_top_clock.rpt`` among the views)::

    dmc clock tree, mode func, corner slow, extracted parasitics, slow capacitance (ns)
    domain   clock          registers  to_mux     min    mean     max    skew  sram_min  sram_max  skew_all
    core     clk_core_src        8939   0.749   2.153   2.211   2.334   0.180     1.773     1.804     0.560
    memory   clk_mem_src         1116   0.737   1.895   1.939   2.154   0.259     2.069     2.099     0.259
    dmc clock tree, mode safe, corner slow, extracted parasitics, slow capacitance (ns)
    core     clk_safe            8939   0.893   2.297   2.355   2.477   0.180     1.917     1.948     0.560
    memory   clk_safe            1116   1.095   2.253   2.297   2.512   0.259     2.427     2.457     0.259

The mode-switch test on r17's final netlist (``make modeswitch-netlist
NETLIST=build/r17/final/dmc_top.v``, corner SPEFs) completed every switch and answered every
request in order at both corners (143 and 142), and fails only its pulse limit, as r15's netlist
did: low pulses of 3.480 ns (slow) and 3.535 ns (fast) on the core root against 3.571, and 4.903
and 4.975 ns on the memory root against 5.000 (runs/modeswitch.rst).

The kit's antenna deck with small diodes not counted, a stricter reading than the sign-off's
antenna check (34 minutes in KLayout on the GDS), finds one net of r17 at a cumulative ratio of
202 against 200, at two gates near x = 2194 um, y = 156 um. On r15's GDS it found two nets, at
200.2 (a cell in the channel between ``wb3`` and ``rb2``) and 229 (a gate inside ``rb0``, beside
its port B address and BIST pins). The sign-off's antenna check passes both.

Still open
----------

- The mode switch on the final netlist misses its pulse limit by the root mux path's duty-cycle
  distortion, as before.
- The overflow is 13, not zero, still on Metal4 between the SRAM pairs. The detailed router
  settles it. A trial from r17's tree database with more held back on Metal2 and Metal3 (0.75 and
  0.55, Metal4 and Metal5 at 0, the last row of the table above) reached zero overflow at the
  fresh route (first route 1, setup -0.689 ns there; fresh route 0, +0.117 ns, hold +0.053 ns),
  but detailed routing then ended with 35 violations before its antenna round and 47 after it,
  against r17's 8 and 9, in about the same time. The trial stopped there, and r17's setting
  stands.
- Why hold on port 1's inputs lost 0.035 ns has not been traced.

Layout picture ``r17-routed.png``.
