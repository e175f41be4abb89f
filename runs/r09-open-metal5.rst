r09: Metal5 opened over the SRAMs, and an ECO round that finishes
=================================================================

Folder ``build/r09``, commits ae523f9 (flow) to e509ae9 (ECO stage). Timing at the slow corner,
hold at the fast corner, flow constraints (``func`` with the scan enable free), in ns, unless a
line names sign-off.

What changed before the run
---------------------------

Each change answers a miss of r08 (runs/r08-first-routing.rst):

* **Pin-edge halo.** Cells keep 4.8 um (ten sites) from the SRAMs' pin edges, so that the rows'
  Metal1 rails no longer end on the macros' own Metal1 and the cells' wells and implants no longer
  abut the macro edge (r08: 740 LVS edge faults, NW and pSD faults of the deck).
* **SRAM via stacks.** Each TopMetal1 strap over an SRAM keeps the via stacks on one supply stripe
  in four, the same stripes on all four straps, so that the Metal5 pads line up. r08 kept every
  second stack, alternating between the two straps of a net, which left a pad at every stripe's
  height somewhere across the SRAM and closed about half the Metal5 tracks there. The power grid
  stage now takes out 1,920 stack shapes (r08: 1,280), and ``check_power_grid`` passes on both
  nets.
* **Output buffers.** ``buffer_ports -outputs`` gives each of the 341 output ports a buffer and a
  net of its own (r08: 300 port nets that also fed internal pins, STA-1652).
* **PHY output hold for shift.** The flow constraints ask 0.35 ns more hold on the PHY outputs,
  which in shift are timed from a core register's clock arrival (r08: -0.091 ns on 29 outputs).
* **Hold margin** 0.12 ns instead of 0.05 ns (r08: -0.07 ns at SRAM inputs).

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r08 (``build/n2``)
     - r09
   * - First global route: wire overflow, setup at routed estimates
     - 528, -2.943
     - 273, -1.906
   * - After repair at global route: setup, hold
     - -0.266 (after repair)
     - 0.00, +0.10
   * - Fresh global route: wire overflow, setup, hold
     - 442, -1.597, -0.028
     - 313, -0.411, -0.039
   * - Detailed routing: violations after the first and the eighth iteration
     - 25,341 and 615
     - 24,183 and 45
   * - Antenna repair, then detailed routing again
     - 119 diodes, 1,095 violations
     - 143 diodes on 129 nets, 54 violations

With Metal5 open over the SRAMs, the later detailed-routing iterations took seconds instead of
ten minutes each.

Extracted timing of the routed database
---------------------------------------

The ECO stage's extraction of the detailed-routing database read setup -2.902 ns, hold -0.105 ns
and 180 slew or capacitance misses (r08: -5.90 ns). The worst path runs from
``u_port0.wb_wr_valid`` to ``u_port0.mask_store[728]`` inside the channel of ``rb0`` and ``rb1``,
through gates of drive 1 on long nets:

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
     1    0.151  1.417  1.458   4.460 v _62088_/Y (sg13g2_nand2_1)
     4    0.186  3.578  2.790   8.549 ^ _63636_/Y (sg13g2_nor3_1)
     8    0.132  1.738  2.596  11.145 v _63685_/Y (sg13g2_a22oi_1)
                                -2.902   slack (VIOLATED)

On the fresh global route's estimates the same three gates drove 0.098, 0.121 and 0.094 pF with
edges of 0.91, 2.33 and 1.23 ns, and the path met with +0.220 ns. The extracted routes carry about
half as much capacitance again. Their pins lie within about 70 by 235 um, so the growth is in the
extraction's coupling and the channel's detours, not in placement. The kit's Liberty lets an edge
reach 2.5 ns, so no repair saw these edges as faults (r10 answers this).

The ECO round
-------------

Three faults of the ECO stage were found and mended on this database, each in a run of its own:

* **DRT-0222.** The setup repair resized registers whose unused ``Q_N`` output sits on a net of
  one pin. The stage gave such nets a guide, and the detailed router stopped: a pin of a net with
  a guide must be visited by it. Nets of one pin now get no guide, as from the global router, and
  nets whose pins changed without a changed cell (a removed buffer's nets) are routed again too.
* **DRT-1010, and 940,000 violations.** Detailed routing refused about fifty of its own wires at a
  time on reading them back (a diagonal step onto an SRAM or die-edge pin), a new batch in each
  of five tries; with every SRAM and port net unrouted, it counted 949,305 violations after its
  first iteration (430,019 Metal5 shorts, 169,342 Metal2 minimum-area faults), as in r08. Two
  probes on the same database without an extraction read it back with no refused wire: unrouting
  the 834 port nets gave 419 violations after one iteration, unrouting the 1,286 SRAM nets 3,583.
  The cause was the extraction in the routing session, which rewrites the wires as it reads them
  (it drops the router's patches). The stage now extracts in a session of its own
  (flow/extract.tcl) and unroutes only the nets that the repair changed.
* **Incremental global route.** The first router's incremental mode rerouted every net and wrote
  new guides for all of them (r08). The stage no longer runs it: each changed net gets a guide
  over its pins' box, one routing cell wider, and is routed among the wires that stay.

The repair inserted 21 repeaters and 108 hold buffers and resized cells: in all 129 cells were new
and 147 had another master, and 691 nets were routed again (100 of them rewired without a changed
cell). Detailed routing went 7,427, 1,435, 1,234 and then down to 48 violations after eleven
iterations and none after the twelfth.

Its own extraction after the round read setup -0.750 ns, hold -0.011 ns and 62 slew or
capacitance misses (flow constraints).

Sign-off
--------

``make signoff FLOW_OUT=build/r09 SIGNOFF_ARGS="-j 8"`` on commit e509ae9 ran the ECO round, the
final views and GDS, the hand-off views, the clock script in every mode and corner (all within
limits), the scan shift of the final netlist (8 chains over 1,525 cycles, pass), the four-state
test (pass) and ``signoff run --record``, which wrote runs/signoff.csv. The run took about
85 minutes from the ECO stage.

.. code-block:: text

   SIGNOFF FAIL dmc (not signed off): 19 passed; failed: routing, antenna, drc, lvs, clocks,
   record; open: power, ir, parasitics, slack, electrical

Routing (0 router violations, no open or short), DRC (0) and LVS passed their items; they and
record failed only because their pending rows from r08 had nothing left to fail, and the rows are
gone. What missed:

.. code-block:: text

   setup/func/slow   -1.3074 ns, u_port2.mask_pick[10]/Q to cf_entry[15]/D; 102 of 20172 endpoints
   hold/*/fast       -0.016772 ns, u_port0.wb_wr_row[1]/Q to wb0.macro/A_ADDR[1]; 1 of 20100
   slew (slow)       77 pins over; worst wire683/A 3.766 ns (at most 2.507)
   capacitance       49 pins over; wb2.macro/B_DOUT[5] 167.8 fF (at most 64), cf_entry[61]/Q 402.6 fF
   port_buffers      77 ports meet logic with no buffer or pad between: p0_req_addr[0] ...
   antenna           8 nets; rb2.b_addr[0] on Metal2 at hold11476/A (ratio 280.53, at most 200)
   clocks            clock-pin slew at typical 481.66 ps (at most 150), u_wbuf.queue_mask[82]/CLK; 4 pins
   parasitics        253 of 59001 loaded nets have no or partial parasitics: p0_rsp_rdata[0] ...
   power, ir         the parasitics do not fit the layout (pin phy_wdata[30]:10 not found)

Setup in safe and shift is met at every corner (+2.792 and +3.058 ns at the slow corner), and in
func at the typical and fast corners. Figures: wire length 5.32 m, 590,935 vias, cell area
1,252,653 um2, 57,922 placed cells, utilisation 60.7%.

The parasitics miss is not the port buffers': the port's own net still has inner nodes, and a
coupling capacitance from another net to such a node (``*904:18 *55434:10``, where ``*55434`` is
the net of ``phy_wdata[30]``) is read as a pin ``phy_wdata[30]:10`` that does not exist. OpenROAD's
own SPEF in the ECO stage gives the same 1,001 warnings. A probe in a scratch folder (``r09x``)
renamed the nets of the 779 bus ports in the final stage (``phy_wdata_30_port``, joined to its port
by an ``assign`` in the netlist) and read the SPEF back with no STA-1652 warning.

The final stage was then changed to name each output bus port's net apart from its port. Made on
r09's ECO database in a scratch folder (``r09z``), the final views wrote 315 such nets, and
sign-off's parasitics, power, ir, equiv and gatesim checks on that database (``r09y``, a partial
run, not recorded) passed them all: power 125.3 mW (clock 56.8 mW, SRAMs 7.2 mW) and a static
drop of 0.38% (4.6 mV) with one SRAM via stack in four. A first probe that also renamed the 464
input bus ports' nets failed equiv on 820 registers and the final netlist's bench runs: the
netlist's assigns then ran from the net to the input port.
