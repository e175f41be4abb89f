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
