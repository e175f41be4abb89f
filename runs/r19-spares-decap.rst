r19: spare cells, decap and the antenna screen
==============================================

Folder ``build/r19``. ``make signoff`` ran from a clean checkout of 9a7f4d1 into an empty build
folder: the flow to GDS, the views, the project's own checks and the sign-off command with
``--record``. Timing at the slow corner with the flow constraints, hold at the fast corner, in ns.

What changed
------------

The RTL, constraints and outline are those of r17. Three changes enter the layout.

Spares are placed right after global placement (flow/spares.tcl). The core is cut into tiles of
225 um by 60 rows, and each tile gets one cluster for every 25,000 um2 of cells in it, at least one
from 2,500 um2, at the centroid of its cells. That gave 70 clusters (64 with core flops, 6 with
memory flops), 910 spares of 14,987 um2 and 280 tie cells. The place stage's report
(``spares.rpt``) lists each cluster with its place and domain. The placed check lists the 140
spare flop clock pins as tied and the early sign-off passes.

The fill now takes ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in every gap of four sites or more and
``sg13g2_fill_2`` and ``sg13g2_fill_1`` in the rest, before detailed routing as before.

The antenna round of the detailed-route and ECO stages lowers the cumulative ratio of the routing
layers to 180 for one repair call, which then repairs the kit's violations and the gates between
180 and 200 together (flow/antenna_lib.tcl). On r17's net7246 the flow's checker read 198.8 where
the kit's deck read 202.

A first run of this flow, r18 (c7d3ff1), called repair_antennas twice in the round, once for the
kit's violations and once at 180. After rerouting, all 94 of the kit's violations were still
there and 96 gates stood over 180, so r18 was stopped in its ECO stage. With one call (7a1d3c1) the
round inserted 143 diodes and 7 jumpers, and after rerouting the kit's check found nothing and the
screen one gate, which the ECO stage's round then took.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r17
     - r19
   * - Utilization at the floorplan (scan netlist, power grid stage)
     - 53.41%
     - 53.41%
   * - Utilization after global placement and the tie cells' split
     - 53.70%, 45,791 cells
     - 54.21%, 46,981 cells (910 spares and their 280 tie cells)
   * - Cells after detailed placement, utilization
     - 57,743, 58.77%
     - 58,934, 59.28% (910 spares, 280 tie cells)
   * - First global route: overflow, setup
     - 5, +0.085
     - 7, -1.148
   * - Fresh global route after repair: overflow, setup, hold
     - 13, +0.155, +0.095
     - 7, +0.007, +0.044
   * - Detailed route: violations before the antenna round
     - 8
     - 11
   * - Antenna round: kit violations, gates over 180, diodes and jumpers
     - 111, not screened, 117 and 4
     - 94, 133, 143 and 7
   * - Detailed route: violations after the antenna round
     - 9
     - 14
   * - Decap cells at the end (count, area)
     - none
     - 74,377, 856,402 um2
   * - Before the ECO round, extracted: setup, hold, slew or capacitance misses of the 1.0 ns bound
     - +0.164, +0.099, 122
     - +0.111, +0.059, 112
   * - ECO round: cells new and resized, nets routed again
     - 39 and 13, 133
     - 60 and 13, 187
   * - After the ECO round: setup, hold, misses, screen
     - +0.164, +0.118, 23, not screened
     - +0.114, +0.116, 18, 0 gates over 180
   * - Final cells and utilization (sign-off)
     - 61,311, 62.15%
     - 62,547, 62.67%
   * - Sign-off: setup func slow, safe slow, shift slow
     - +0.164, +2.806, +2.843
     - +0.114, +2.807, +2.859
   * - Sign-off: hold, worst
     - +0.071 (shift fast)
     - +0.094 (shift fast)
   * - Sign-off: wire, vias
     - 5.203 m, 613,328
     - 5.244 m, 619,625
   * - Sign-off: power, static drop
     - 126.7 mW, 0.60%
     - 126.8 mW, 0.58%
   * - Sign-off: verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Clock script: core skew with the SRAM clock pins, slow corner
     - 0.560 (registers alone 0.180)
     - 0.620, over the 0.6 limit (registers alone 0.256)

The spares moved the placement enough that the first global route read 1.2 ns worse than r17's.
Repair on the routed estimates brought it back to +0.007 ns, and the ECO round to +0.114 ns. Decap
did not cost routing: the detailed router's first pass found 24,115 violations against r17's
24,588, and the main passes ended at 11 against 8.

The kit's antenna deck in its stricter reading ran on r19's GDS (the copy in the flow folder
``build/r18``, streamed from the same DEF, whose base layers equal r19's) in 34 minutes. r17's
net7246 is no longer flagged. Two nets are, at 226.6 and 223.8 against 200, on gates inside the
SRAMs ``wb3`` (x = 1490 um) and ``wb2`` (x = 1285 um) at y = 603 um. Their ratio comes from the
SRAM's own Metal1 to Metal3, which the flow's checker does not see, as with r15's 229 inside
``rb0``. A diode beside each SRAM input would cover them. It is not in this run.

The clock script, one of the project's own checks in ``make signoff``, failed on the core
domain's skew with the SRAM clock pins counted: 0.620 ns against 0.6 ns at the slow corner, in every
mode. The SRAM pins arrive at 1.757 to 1.796 ns, within 16 ps of r17's, but the latest core register
now arrives at 2.377 ns against 2.334 ns, and the registers alone spread over 0.256 ns against
0.180 ns. The spares changed the placement and so the tree. The tree step cuts the SRAM clock chain
to a lead of 0.5 ns by its own estimate, and the read data needs about 0.46 ns. Either 20 ps less
lead or earlier late register leaves would close it, and which costs less has not been checked. ``make signoff`` ended with an error after
the sign-off's verdict because of this check, and the item stands in signoff/pending.

Not run or not checked
----------------------

- A dynamic drop with the decap was not measured. The static drop is the sign-off's.
- The decap's capacitance was not totalled.
- r15's strict-deck finding inside ``rb0`` (wiring inside the SRAM, which the flow's checker does
  not see) has no rule of its own in the screen.

Layout picture ``r19-routed.png``.
