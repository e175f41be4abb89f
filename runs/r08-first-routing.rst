r08: first routed pass
======================

Folders ``build/flow`` (first attempt) and ``build/n2`` (the pass carried to the end), commits
f51296a to the commit of this record. Timing at the slow corner, hold at the fast corner, flow
constraints (``func`` with the scan enable free), in ns.

What changed before the run
---------------------------

* **Second global router.** The route stages use ``global_route -use_cugr``. The first router did
  not converge over the turned SRAMs in 70 minutes (r05); this one routes the clock-tree database
  in about 11 s. A second full route in the session of the first lost its guides (GRT-0076, with a
  wire overflow of 20,557), so the flow routes twice, in two stages: ``groute`` routes, repairs on
  the routed estimates and saves; ``route`` routes the repaired design afresh in a new session and
  places the fill.
* **Pins five tracks apart.** Packed on every track, the request ports' pins filled about 100 um
  each of the north edge, and the second router's bottleneck was a Metal4 cell at the north edge
  (r05). On the same clock-tree scripts, the first route's wire overflow fell from 815 (packed,
  build folder ``rt1``) to 450 (spread), and the bottleneck moved into the SRAM band.
* **Rebuffer chains.** Setup after the tree was -0.25 ns on one path through a chain of 30
  ``rebuffer`` cells of fanout one that the setup repair had strung on it. Removing every chain of
  three or more such cells (59 cells on that database) gave +0.01 ns setup and -0.02 ns hold before
  hold repair. The repair and clock-tree stages now remove them after each setup repair
  (flow/chains.tcl).
* **Reference registers read once.** Each port budget's reference register is searched over the
  clock arrival of every register. The SDC searched 42 times a reading; it now searches once per
  clock, which took the clock-tree stage from 15 to about 6 minutes and the route stage's SDC from
  over six minutes to seconds, with the same result (the repair stage's database came out the same).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Database and scripts
     - Wire overflow, first route
     - Setup at routed estimates
     - After repair, fresh route
   * - ``build/flow``: no setup repair at global route
     - 450
     - -2.214
     - overflow 501, setup -3.208, hold -0.078
   * - ``exp1``: Metal2 0.4, Metal3 0.3, setup repair at global route
     - 1,871
     - -1.614 (-0.016 after repair)
     - overflow 1,786, setup -0.519, hold +0.018
   * - ``build/n2``: flow settings, setup repair at global route
     - 528
     - -2.943 (-0.266 after repair)
     - overflow 442, setup -1.597, hold -0.028

The setup misses at routed estimates are weak gates driving nets that the router detoured around
the SRAM band: one net of ``build/flow`` ran from x = 738 um west to the die edge and back to
x = 907 um, with 0.30 pF, and its nor3_1 took 4.4 ns. Over the SRAMs only Metal5 is free, and it
runs east-west, so every north-south wire of the band uses the channels, the gaps, the spine and
the flanks, about half the core's width, where cells also fill the rows. Each fresh route
detours other nets, so the repair at global route cannot settle them all; the ECO stage repairs
slew, capacitance and setup on the extracted routes.

Lower layer adjustments (``exp1``) raised the overflow almost fourfold. The flow keeps Metal2 0.65,
Metal3 0.5 and 0.15 above.

Clock trees (placement parasitics, ``build/n2``)
------------------------------------------------

.. code-block:: text

   mode func   domain   registers  to_mux     min    mean     max    skew
               core          8762   0.753   2.179   2.348   2.583   0.405
               memory        1116   0.747   1.799   1.992   2.367   0.568
   mode safe   core          8762   0.905   2.330   2.499   2.735   0.405
               memory        1116   1.200   2.252   2.445   2.820   0.568

Setup after the tree +0.04, hold +0.05 (``build/n2``, cts stage).

Detailed routing
----------------

On ``build/flow``, detailed routing on eight threads went from 25,380 violations after the first
iteration to 213 after nine, its later iterations taking 10 to 12 minutes for about 60 violations
each; on ``build/n2`` 25,341, 2,245, 1,015 and then 615 and 588 after about seven. Neither was near
an end after 85 and 55 minutes, and both were stopped. The flow now bounds detailed routing at eight
iterations on twelve threads; what is left goes to the ECO stage and, if it stays, to the open items.

With the bound, ``build/n2`` came out of eight iterations with 615 violations. The antenna check
then found 106 nets; 119 diodes and one jumper mended them, and the second detailed route ended at
1,095 violations: 1,058 shorts and 37 spacing faults, all on Metal5 over the SRAMs (for example
x = 700 to 1050 um over ``wb0`` and ``wb1``, and x = 2000 um over ``rb3``).

Sign-off of the routed database before the ECO
----------------------------------------------

To find every miss early, the final stage and the GDS were made from ``build/n2``'s detailed-routing
database in a scratch folder (``n2x``, not the flow's own path: the ECO stage was left out) and the
whole sign-off was run on it without recording. The flow's clock script on the same database:

.. code-block:: text

   dmc clock tree, mode func, corner slow, extracted parasitics (ns)
   domain   clock          registers  to_mux     min    mean     max    skew
   core     clk_core_src        8762   0.714   1.952   2.124   2.246   0.294
   memory   clk_mem_src         1116   0.733   1.690   1.843   2.046   0.356
   dmc clock tree, mode safe, corner slow, extracted parasitics (ns)
   core     clk_safe            8762   0.845   2.083   2.254   2.376   0.294
   memory   clk_safe            1116   1.053   2.011   2.163   2.367   0.356

The tree meets 2.7 ns and 0.6 ns in both rate modes once routed on upper metal; the placement
parasitics had read 0.3 to 0.5 ns more.

Sign-off passed lock, design, bench, coverage, mutants, gatesim (synthesized and final netlists),
size, equiv, rtl, structure, crossings, placement, macros, grid, antenna, corners, clocks, sdc,
constrained and exceptions. It failed:

* **slack**: setup -7.13 ns in func at the slow corner (1,277 endpoints), on nets the router
  detoured (``_59520_``, an a221oi_1, drives 466 fF with 8.9 ns slew); hold -0.054 to -0.070 ns at
  SRAM data and address pins in every mode; output hold -0.091 ns on 29 PHY outputs in shift,
  where the port budget counts from the mean arrival of all registers on ``clk_scan`` and the
  memory registers arrive about 0.3 ns earlier than the core's.
* **electrical**: 256 slew and 73 capacitance misses at the slow corner, the same detoured nets.
* **routing**: 465 shorts and 11 spacing faults on Metal5, most between signal wires and the
  Metal5 pads of the SRAM supply via stacks. A pad covers 4.4 um of every 5.7 um along a strap,
  so with every second stack taken out a Metal5 track still crosses a strap column only about
  six times in ten, and Metal5 is the only horizontal layer over an SRAM.
* **lvs**: 101 shorts, and 740 faults at the SRAMs' pin edges where the Metal1 rails of the rows
  end on the macro's own Metal1 (every 3.78 um along the edge, for example x = 1963.68 um): the pin
  channels have no halo, so the rows run up to the macro.
* **drc** (deck run of 78 minutes in all for the whole sign-off): NWell and pSD rules where cells
  abut the SRAMs' pin edges (NW.d 3,731, pSD.c 1,112, pSD.g 741, NW.f 390, for example along
  x = 1863.8 and 1963.4 um), and 19 Metal5 spacing faults over the SRAMs. Both come from the
  pin channels' missing halo and the Metal5 crowding above.
* **parasitics**, **power** and **ir**: 300 nets of output ports that also feed internal pins (the
  response data registers, whose outputs also feed the next scan flop) have parasitics that the
  timer cannot attach (STA-1652, pin ``p0_rsp_rdata[20]:22`` not found), and power and drop stop on
  them. A buffer between each output register and its port would give each such port a net of
  its own.

The verdict was SIGNOFF FAIL: 21 checks passed; routing, power, ir, drc, lvs, parasitics, slack,
electrical and record failed (record because no run has been recorded). The whole run took 78
minutes. Its figures: setup slack -7.127 ns, hold slack -0.091 ns, wire length 5.40 m, cell area
1,230,300 um2, 42,935 synthesized cells, read stream 16.17 memory clocks a request.

ECO round
---------

With its extraction read through a SPEF, the ECO stage read setup -5.90 ns, hold -0.12 ns and 220
slew or capacitance misses on the routed database. Its repair inserted 16 repeaters and 142 hold
buffers and upsized 258 cells, which took setup to -4.20 ns (57 endpoints); the rebuffering of the
worst detoured nets failed (RSZ-0075). The round then stopped in detailed routing: the router
refused its own wires when it read them back (DRT-1010, a non-orthogonal step onto an off-grid pin,
first at the pin edge of ``rb3``, then, once every SRAM net was unrouted, on port nets at the die
edge). So ``make signoff`` has not run to its end on a database of the flow, and no run is recorded.

What the next run changes
-------------------------

* A halo of a few microns on the SRAMs' pin edges, so that rows and their rails stop short of the
  macro (LVS edge faults, NWell and pSD rules).
* Fewer SRAM supply via stacks, or none under the strap columns that signal wires must cross, so
  that Metal5 has room over the SRAMs (routing shorts, detours and the setup and slew misses that
  follow from them); the drop check will say how few can stay.
* A buffer on every output port (the unattached parasitics, power and drop).
* Hold repair against the shift mode's output budgets.
* In the ECO stage, unroute every net with an off-grid segment before detailed routing.

The layout picture (cells of the routed database by unit) is runs/r08-routed.png. Port logic
fills the flanks, gaps and channels of the SRAM band, which is where its north-south wires crowd.

Project checks on the routed netlist
------------------------------------

On the same routed database (``n2x``): the clock script in all nine modes and corners is within
its limits (slow figures above; typical 1.50 / 1.38 ns func, 1.59 / 1.59 ns safe; fast 1.08 /
1.00 ns func, 1.14 / 1.15 ns safe, core / memory; skew at most 0.356 ns). The scan-shift
simulation of the routed netlist traces 9,878 registers in eight chains and shifts them with no
mismatch (``make scan-shift NETLIST=...``, 229 s). The hand-off views first failed there:
``write_timing_model`` takes no ``-corner`` here, and reading a second mode's SDC after
``ord::clear`` crashed OpenROAD, so the Liberty views take the session's one corner and the SDC
views take one mode a session.

CI and the ECO round again
--------------------------

``.ci/run`` passed on commit b0f3172 from a clean clone with an empty HOME: 8 steps passed, none
failed, in 22 min 37 s.

The ECO round then ran again with the refused nets' wires taken out. Taking them out one error at
a time found two nets in the first round and a third in the second, all port nets at the die edge,
so every net of an SRAM or a port (1,721 nets) now loses its wires before detailed routing. With
that, the router read the database without an error, but its first iteration counted 708,926
violations at 90%, against 25,341 in the first detailed route.
The next two iterations ended at 938,072 and 925,301 violations, so the round was stopped after
about 35 minutes of detailed routing. Why the router counts so many on a database that its own
run had left at 1,095 has not been found; the incremental global route before it ended with
congestion (GRT-0115) and no other warning of its own. The ECO round stays open, and with it the
recorded run of ``make signoff``.
