r11: sign-off of the edge-bound flow, and the ECO round's routing
=================================================================

Folder ``build/r11``, flow of commit 0575d1d (edges bounded at 1.0 ns for repair, input and
output port buffers, output bus port nets named apart from their ports). Its ECO round was
stopped when the previous session ended and was run again from the same ``droute.odb`` at
f853ca3, whose flow files are those of 0575d1d, and ``make signoff`` followed in the same
folder (``build/signoff/dmc-r11``). Timing at the slow corner, hold at the fast corner, in ns.

What it shows
-------------

Against r09, setup in func improved from -1.307 to -0.406 and hold is met everywhere. The
parasitics, power and drop checks pass now that the output bus port nets carry their own names
(their pending rows are stale and were reported so). What is left is electrical and one clock
class:

- The SRAM read data pins drive up to 195 fF against the macro's 64 fF (52 pins), and two write
  data pins of ``wb1`` see 0.69 ns edges against 0.60 ns. The repair before routing saw these
  nets as short enough, and the first repeater sat up to 360 um from the pin.
- The safe-mode trunk buffer of the core root drives nine loads. The tree builder had put a dummy
  load on ``clk_safe``, and the trunk step moved it with the core's loads.
- Three register clock pins read 156 ps at the typical corner (limit 150). They hang on branch
  nets of the trees, the class that the clock script now reports.
- One net of the ECO round breaks the antenna rule at a ratio of 204 (limit 200). The round
  repaired antennas once, and the net was rerouted over the limit again.

From the sign-off run::

    OPEN  slack        62 of 63 items passed
          fail setup/func/slow_1p08V_125C: -0.40565 ns (at least 0), rb2.macro/B_DOUT[3] to rb_rdata[131]/D; 39 of 20172 endpoints miss, by 2.57 ns in all
    OPEN  electrical   1 of 28 items passed
          fail capacitance/func/slow_1p08V_125C: 52 pins over; worst rb0.macro/B_DOUT[19] 194.7 fF (at most 64)
          fail slew/func/slow_1p08V_125C: 4 pins over; worst wb1.macro/A_DIN[17] 0.6877 ns (at most 0.5952)
          fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_safe_core10822/X 9 (at most 8)
    OPEN  clocks       15 of 18 items passed
          fail slew/func/typ_1p20V_25C: 156.16 ps (at most 150), u_rbuf.write_port[1]/CLK; 3 of 9902 pins over
    OPEN  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net12634 on Metal2 at u_port2.mask_store[770]/SCD (ratio 204.06, at most 200.00)
    FAIL  parasitics   3 of 4 items passed
          fail pending/*: nothing fails under the pending row dmc:parasitics: remove the row

The worst setup paths after the round start at an SRAM read data pin, where the pin's own
edge is slow because of its load, and at ``u_cmd_fifo.full_flag``, whose register drives
0.32 pF across the die into all four ports' mask selection.

The ECO round's routing
-----------------------

The round gives the nets it touches new guides. Until now these were boxes over each net's
pins on every layer. On the long nets they covered much of the die, and r10's router stopped or
grew to 31 GB in its first guides-tiles iteration. A second copy of r11's round (folder
``build/r11i``) routed the same nets from the incremental global route instead. On a database
that is read back the global router has no routes and follows no edit, so the stage first reads
the routing stage's guides back (``write_guides``, ``read_guides``). Its incremental end writes
every net's guides anew, so those of the untouched nets are put back afterwards (59,292 of them
differed in some box). A trial with ``replace_cell`` alone marked no net for rerouting, and one
with ``insert_buffer`` marked the nets of the new buffers, as the repair does.

.. list-table::
   :header-rows: 1

   * - ECO round on r11's ``droute.odb``
     - Guides over each net's pins (r11)
     - Incremental global route (r11i)
   * - Cells new, resized; nets routed again
     - 145, 101; 542
     - 148, 101; 548
   * - Violations by iteration, first routing call
     - 8,576, 1,715, 1,566, 1,195 ... 297, 33, 0 (13 iterations)
     - 2,296, 317, 284, 15, 0 (5 iterations)
   * - Antenna round
     - 3 nets, 7 diodes; 1 net left
     - 2 nets, 2 diodes; none left
   * - Peak memory of detailed routing
     - 4.3 GB
     - 9.0 GB
   * - Setup, hold, slew or capacitance misses after (own extraction)
     - -0.337, +0.113, 77
     - -0.356, +0.116, 94

r11i read its constraints with a draft of the safe-mode hold change in the shared crossing
constraints, so it started from hold -0.339 where r11 read +0.004, and repaired three more hold
buffers. The stage now uses the incremental global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - r09
     - r11
   * - Fresh global route: wire overflow, setup
     - 313, -0.411
     - 291, -0.182
   * - Extracted, before the ECO round: setup, hold
     - -2.902, -0.105
     - -0.693, +0.004
   * - ECO round, own extraction: setup, hold, misses
     - -0.75, n/a, n/a
     - -0.337, +0.113, 77
   * - Sign-off: setup func slow, endpoints
     - -1.307, 102
     - -0.406, 39
   * - Sign-off: hold
     - -0.017 (one SRAM address pin)
     - met in every mode and corner
   * - Sign-off: electrical misses (slow corner)
     - 77 slew, 49 capacitance
     - 4 slew, 52 capacitance, 1 fanout
   * - Sign-off: parasitics, power, drop
     - stopped on 253 port nets
     - pass

Fixes that followed
-------------------

Each SRAM signal pin now gets a buffer in its pin channel, level with the pin, which the repair
keeps. The safe trunk leaves the dummy loads on ``clk_safe``. The tree step gives a register
that the builder left alone on a branch net a leaf buffer of its own. The ECO round repairs
antennas for up to three rounds and routes by the incremental global route. The wire
parasitics of the estimates are fitted to this run's extraction (see the rc-fit record). All of
these go into r13.

The run ended with SIGNOFF FAIL, 21 checks passed. Failed were parasitics, power and ir, each
only on its stale pending row, and open were slack, electrical, clocks and antenna. The deck DRC
passed (3 of 3 items, 8,328 s on a machine shared with two other runs), as did LVS, routing,
equiv, gatesim, bench, coverage and mutants. The run wrote runs/signoff.csv.
