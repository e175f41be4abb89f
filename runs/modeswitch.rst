Mode-switch simulation
======================

The mode-switch testbench switches both domains of ``dmc_top`` from full rate to ``clk_safe`` and
back twice under traffic on all four ports. Four masters on the interconnect clock issue random
reads and writes of every size into regions of their own and check every response against a
reference memory of their port, so a request that is lost, duplicated or reordered within a port
shows up as a wrong beat (``ORDER``) or as a request left unanswered (``LOST``). Each core switch
starts with a response beat held by its master, which the block must not withdraw (``HOLD``,
``HELD``). The chip's interconnect and PHY clocks come from two instances of the sign-off
testbench's chip clock mux, each driven by the block's status output. A monitor on each root mux
output (``clk_core``, ``clk_mem``) measures every pulse, fails any pulse narrower than half the
faster source's period (``PULSE``, 3.571 ns for the core and 5.000 ns for the memory root, as
the sources are generated) and fails any pulse that is not one whole pulse of a source
(``WHOLE``). A boundary check fails a port handshake or a PHY command on a clock edge that only one
side of the boundary sees (``LOCK``).

The test prints, for each switch, the narrowest high and low pulse at the root of the domain
that switched, from the select change until 1 us after the status has followed, and the narrowest
pulses of the whole run.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - What it runs
   * - ``make modeswitch``
     - RTL, seed 1, about 30 s (in CI)
   * - ``make modeswitch-self-test``
     - RTL with each fault below, two switches per domain
   * - ``make modeswitch-netlist NETLIST=build/r09/final/dmc_top.v``
     - Final netlist at the slow and fast corners, with SDF from the routed database
   * - ``make modeswitch-netlist-self-test NETLIST=build/r09/final/dmc_top.v``
     - Final netlist without the root mux interlock, slow corner

RTL
---

Seed 1 passes at 198 us: 384 requests accepted and answered, 570 DRAM reads and 316 writes, 21
refreshes, 4 response beats held at a core select, and 12 core and 9 memory root edges that the
chip's clock did not share, all with the boundary quiet. Every pulse at both roots is a whole
source pulse.

.. list-table:: RTL, seed 1, narrowest root pulses (ns)
   :header-rows: 1

   * - Switch
     - Root
     - To
     - High
     - Low
   * - 1
     - core
     - ``clk_safe``
     - 3.571
     - 3.571
   * - 2
     - core
     - ``clk_core_src``
     - 3.571
     - 3.571
   * - 3
     - core
     - ``clk_safe``
     - 3.571
     - 3.571
   * - 4
     - core
     - ``clk_core_src``
     - 3.571
     - 3.571
   * - 1
     - memory
     - ``clk_safe``
     - 5.000
     - 5.000
   * - 2
     - memory
     - ``clk_mem_src``
     - 5.000
     - 5.000
   * - 3
     - memory
     - ``clk_safe``
     - 5.000
     - 5.000
   * - 4
     - memory
     - ``clk_mem_src``
     - 5.000
     - 5.000

The narrowest pulse of each window is an ordinary pulse of the fast source, since the window also
holds full-rate clocks before or after the switch. No switch made a pulse narrower than that.

Checks against bad inputs
-------------------------

Each check was seen to fail once (``make modeswitch-self-test``, seed 2, two switches per domain).

.. list-table::
   :header-rows: 1

   * - Fault
     - How it is made
     - Caught by
   * - Root mux without its interlock
     - A copy of ``dmc_clock_mux`` in the build folder whose enable chains ignore the other
       side's gate latch
     - ``PULSE`` (core low pulse of 1.564 ns), ``WHOLE``
   * - Chip interconnect mux ahead of the block
     - ``+fault=early_interconnect``: the chip mux follows ``safe_sel_core`` instead of
       ``safe_active_core``
     - ``LOCK``
   * - Chip PHY mux ahead of the block
     - ``+fault=early_phy``
     - ``LOCK``
   * - Withdrawn response beat
     - ``+fault=withdrawn_beat``: a held beat of port 2 disappears for one clock
     - ``HOLD``
   * - Dropped request
     - ``+fault=dropped_request``: a read that port 1 counts as accepted never reaches the block
     - ``ORDER``

Final netlist of r09
--------------------

The netlist ``build/r09/final/dmc_top.v`` was run with seed 1 and ``+short_init +gap_ns=300``,
once with only the clock cells annotated (``MODESWITCH_SDF_CELLS=clock``: clock tree, root muxes,
registers, gate latches and SRAMs) and once with every cell annotated, at both corners. The slow
run with every cell is ``make modeswitch-netlist NETLIST=build/r09/final/dmc_top.v
MODESWITCH_CORNERS=slow``. The fast one, and the clock-cell runs that dumped every net of the flat
netlist for the traces below, were built by hand from the same netlist copy, SDF and testbench
(commit 3cdc6c3), since the testbench's DRAM model was being replaced at the time. No run passes.
With the root monitor as it stands, no run shows a ``WHOLE`` or ``LOCK`` failure.

.. list-table:: r09 final netlist, seed 1
   :header-rows: 1

   * - Cells
     - Corner
     - Switches
     - Requests
     - Failures other than ``PULSE``
   * - clock
     - slow
     - all eight before 10.4 us
     - stopped
     - unknown PHY command at 10.43 us, then ``TRAFFIC``, ``SWITCH``, ``HELD``, ``LOCK``
   * - clock
     - fast
     - four memory, no core before 10.5 us
     - stopped
     - port 1 read data with unknown bits at 10.55 us, then the same
   * - every
     - slow
     - all eight
     - 141 accepted, 141 answered
     - ``ORDER`` at 7.897 us, ``DRAM`` (ACT to bank 3 within tRP) at 32.78 us
   * - every
     - fast
     - all eight
     - 142 accepted, 142 answered
     - ``ORDER`` at 7.925 us, ``DRAM`` (ACT to bank 1 within tRP) at 32.78 us

Root pulses
~~~~~~~~~~~

Every fast-source pulse at both roots fails ``PULSE`` in every run, also in steady state, because
the root mux path falls later than it rises, so each low pulse of the fast source loses the
difference. The AND gate of the clock gate rises later than it falls, and the OR and the mux fall
later by more. The delays below are those of the SDF (port wire, then each cell with the wire it
drives). The simulated widths differ by up to 10 ps, the precision of the kit's cell models.

.. list-table:: Root mux path from the fast source pin, rise / fall (ns)
   :header-rows: 1

   * - Stage
     - Core, slow
     - Memory, slow
     - Core, fast
     - Memory, fast
   * - Pin to clock gate
     - 0.064 / 0.056
     - 0.089 / 0.078
     - 0.030 / 0.026
     - 0.042 / 0.036
   * - AND (``sg13g2_and2_2``)
     - 0.175 / 0.143
     - 0.188 / 0.156
     - 0.071 / 0.058
     - 0.077 / 0.063
   * - OR (``sg13g2_or2_2``)
     - 0.122 / 0.197
     - 0.123 / 0.197
     - 0.051 / 0.082
     - 0.051 / 0.082
   * - Mux (``sg13g2_mux2_2``)
     - 0.345 / 0.401
     - 0.296 / 0.356
     - 0.140 / 0.160
     - 0.124 / 0.146
   * - Path, fall minus rise
     - +0.090
     - +0.091
     - +0.034
     - +0.034
   * - Low pulse from the SDF
     - 3.481
     - 4.909
     - 3.537
     - 4.966
   * - Low pulse simulated
     - 3.479
     - 4.901
     - 3.535
     - 4.976
   * - High pulse simulated
     - 3.663
     - 5.099
     - 3.607
     - 5.024

The ``clk_safe`` pulses lose about 0.1 ns the same way (9.902 to 10.098 ns at the slow corner),
far inside the limit. No pulse during a switch is narrower than the steady pulses of the same source. The
per-switch table of the slow run with every cell annotated gives 3.663 / 3.479 ns (core) and
5.099 / 4.901 ns (memory) for every switch, the steady figures, and the edge log of the
clock-cell runs shows every root pulse as a whole pulse of one source, with only longer low pulses
(13.9 to 56.8 ns) where a root hands over. The check's limit equals the nominal source pulse, so
any cell path whose fall is slower than its rise fails it. The test keeps the limit as the
specification gives it, so a decision is needed on whether that limit is meant to allow for the
cells' duty-cycle distortion.

Unknown memory side with clock cells only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unknown command and read data of the clock-cell runs are hold races of the simulation, not
faults of the netlist. We dumped every net of the flat netlist from 0 to 10.45 us (slow) and
10.58 us (fast) and walked the first unknown value back. In both corners the first register with
a reset to turn unknown is ``u_rbuf.fill_bin[18]`` (bit 0 of port 3's fill pointer), at 3.176 us
(slow) and 3.165 us (fast), 0.2 us before the first memory switch and 7 us before the failure.

.. code-block:: text

   slow     3175.609  u_rbuf.write_port[1]/CLK rises (clknet_5_28__leaf_clk_mem_regs)
            3175.909  its Q_N turns unknown, it loads tag_port[0][1], an entry never written
            3175.909  u_rbuf.fill_bin[18]/D turns unknown through six gates that take no time
            3175.949  u_rbuf.fill_bin[18]/CLK rises (clknet_leaf_21_clk_mem_regs), 0.340 ns later
   fast     3164.682  launch, 3164.818 D unknown, 3164.882 capture, 0.200 ns later

The capturing register's clock arrives later than the launching register's clock-to-output delay,
so with no delay on the data path it takes the value of the next cycle. In the SDF the six gates
(``_54674_``, ``wire3926``, ``_54700_``, ``fanout2819``, ``_54723_``, ``_54724_``) add at least
1.55 ns at the slow corner, and sign-off of r09 reports a hold slack of +0.240 ns at this pin
(fast corner, its worst path). The unknown is harmless on its own:
``write_port`` copies the head tag every clock and is used only with ``write_last``, whose gate
blocks it. Only the race pairs the new ``write_port`` with the old ``write_last``. From port 3's
fill pointer the unknown crossed into the core side, and by 9.95 us the arbiter, the credit
counters and the command generator of the slow run were unknown. It reached the command FIFO at
10.39 us and the PHY command at 10.43 us, after the fourth switch only by chance of timing.

With every cell annotated the fourth memory switch passes cleanly at both corners: no unknown
reaches the PHY or the command FIFO, every request is answered, and the switches take the same
time as in the clock-cell runs. So the event reported first is an artifact of the partial
annotation, not a glitch or race of the block at the switch.

Every cell annotated
~~~~~~~~~~~~~~~~~~~~

Two failures remain, and each appears at the same point at both corners, so neither is one of
r09's setup misses at the slow corner (sign-off: -1.307 ns in ``func``, 102 endpoints on
``cf_entry``, ``rb_rdata`` and the ports' mask registers).

* ``ORDER``, port 3, read of 0x030020c0, beat 0 entirely unknown (7.897 us slow, 7.925 us fast).
  The beat comes from port 3's output skid buffer, which took it at 7.518 us (slow) with the core
  still on ``clk_safe`` after the select back to ``clk_core_src`` (6.805 us, beat held on port
  3). Its data is the first read of ``rb2`` in the run (enable at 7.459 us), and the SRAM model
  returned an unknown word because bit 6 of the read address was unknown at the sampling edge.
  That bit is port 3's ``active_row[6]`` (``rb_rd_row[27]`` in the netlist), a register without
  reset that stays unknown from time 0 in every run, while bits 0 to 5 load at the first idle
  clock (338 ns). Its next-state logic meets its own output twice, and with the port idle it
  reduces to ``!(Q | !Q)`` besides ``read_free[4] & load``. Four-state simulation cannot resolve
  ``Q | !Q``, so the unknown is kept, where the chip loads ``read_free[4]``. This is pessimism of
  the gate-level simulation, not a fault of the block (sign-off's equivalence check passes on
  r09). A netlist run needs the registers without reset set to a known value at time 0 to get
  past it.
* ``DRAM``, ACT within tRP at 32.78 us (bank 3 slow, bank 1 fast), after all switches, while the
  masters drain. The dump did not reach it and it has not been traced.

Self-test and earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make modeswitch-netlist-self-test`` (root muxes without their interlock, slow corner, clock
cells) shows a core low pulse of 1.933 ns and a merged memory pulse of 12.4 ns (``PULSE``,
``WHOLE``) at the first move from ``clk_safe`` to the fast sources, 1 us into the run, so the
checks also fail on a bad netlist. That run was stopped there.

The first clock-cell runs also showed one ``WHOLE`` and one ``LOCK`` failure each, where the
monitor took a fast edge for a ``clk_safe`` edge 0.3 ns away. The monitor keeps separate rising and
falling lags per source since, and none of the four runs above shows either check.

How the netlist is simulated
----------------------------

The netlist runs in Icarus Verilog 13 with the kit's standard cell and SRAM models. The SDF of
each corner is written by OpenROAD's ``write_sdf`` from ``build/r09/final/dmc_top.odb`` with
``dmc_top.spef`` read, with the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) Liberty of the
kit. The kit's models do take SDF annotation: every cell has a specify block with its arcs, and the
SRAM model has one in its timing view (``FUNCTIONAL`` undefined). Icarus needs help with some of
them, which ``tests/modeswitch/netlist_copy.py`` gives in copies of the netlist and the SDF in
the build folder.

* The clock-to-output arcs of ``sg13g2_sdfrbp_1`` and ``_2`` outside shift are ``ifnone`` edge
  paths, which Icarus drops, so every register would switch with no delay after its clock. The
  registers are renamed to wrappers (``tests/modeswitch/netlist_cells.v``) that keep the kit's
  model and carry plain paths, and their SDF cell type is renamed to match, since Icarus refuses
  a cell of another type.
* Icarus finds each end of an ``INTERCONNECT`` by a linear search of the flat module, which would
  take hours for the 150,000 wires. Each wire delay is added to the arcs of the driving cell
  instead, at its largest over the net's sinks. Only the 46 wires from the scalar ports are kept.
  The 860 wires of bus port bits are left out, since Icarus places no delay on a bit of a bus port.
* Icarus stops reading at a ``COND`` with a single ``&`` and at a bit of a bus in an ``IOPATH``.
  Conditional arcs are left out, so the plain arc of the same pins applies, and the SRAM's read
  arcs become one vector arc with the delay of bit 0.
* Timing checks are not applied at all. The copy leaves out the SDF's ``TIMINGCHECK`` entries, and
  Icarus 13 ignores the models' ``$setuphold`` and ``$width`` and wires their delayed pins straight
  to the pins. A setup or hold violation therefore never prints a message and shows only as a
  wrong or unknown value further on.
* OpenROAD leaves the typical value of the header's voltage and temperature empty, on which
  Icarus prints an SDF error. The copy puts the minimum in its place.
* Escaped names (``u_core_clock.root_mux``) are renamed to plain ones, because Icarus reads every
  unescaped dot in an SDF name as a level of hierarchy.
* Since r24, a wrapped register whose output is unknown and that would load an unknown D outside
  shift loads a start value of its own (``tests/modeswitch/netlist_cells.v``), so that a register
  without reset whose next state reads its own output twice does not stay unknown for good.

Icarus also looks up every SDF cell by a linear search. With every cell annotated (56,500 cells)
the slow run of r09 took 43 minutes from SDF to end, most of it annotation.
``MODESWITCH_SDF_CELLS=clock`` keeps only the 11,900 cells of the clock tree, the root muxes, the
registers, the gate latches and the SRAMs, which Icarus annotates in about 10 minutes, and leaves
the data path without delay. Such a run is good for the root pulse checks only: wherever a
capturing register's clock arrives later than the launching register's clock-to-output delay, the
zero-delay data path races, as it did in r09 (above). The cell models keep a precision of 10 ps, so
netlist pulse widths are good to about 10 ps. After the annotation, Icarus simulated 10.5 us of
the clock-cell netlist in about 3 minutes, yet a netlist run still loads the power-up counter of
the scheduler with 32 once the memory root runs from ``clk_mem_src`` (and the DRAM model skips its
100 us wait), and leaves 0.3 to 0.6 us of traffic between switches instead of 6 to 18 us.

The masters drive their outputs 2.9 ns after the interconnect clock and the DRAM model its read
data 5.0 ns after the PHY clock, the specification's port delays, in the RTL and netlist runs
alike. The chip's clocks are ideal, so the block's clock insertion shows as a lag of our
registers behind the chip's.

Final netlist of r13
--------------------

``make modeswitch-netlist NETLIST=build/r13/final/dmc_top.v MODESWITCH_CORNERS=slow``, every cell
annotated from r13's routed database and its SPEF, the bench's SDRAM and PHY models. All four
switches of each root completed, and every request was answered in order (ports 0 to 3: 38, 37,
34 and 35 accepted and answered). The only failures were the pulse check's, on the steady low
pulses of the fast sources:

.. list-table::
   :header-rows: 1

   * - Switch
     - Root
     - To
     - Narrowest high (ns)
     - Narrowest low (ns)
   * - 1 to 4
     - core
     - ``clk_safe``, ``clk_core_src``, ``clk_safe``, ``clk_core_src``
     - 3.663
     - 3.479
   * - 1 to 4
     - memory
     - ``clk_safe``, ``clk_mem_src``, ``clk_safe``, ``clk_mem_src``
     - 5.087
     - 4.913

No pulse during a switch is narrower than the steady pulses, so the muxes switch without a glitch.
The low pulses fall short of the limit by 92 ps (core) and 87 ps (memory) at the slow corner,
because the root mux path falls later than it rises. The fast corner was not run on r13.

Release run r14, slow and fast corners
--------------------------------------

``make modeswitch-netlist NETLIST=build/r14/final/dmc_top.v`` ran r14's final netlist with every
cell annotated from its routed database and SPEF, at the slow and the fast corner (seed 1). At
both corners every switch completed and every request was answered in order (145 requests at
the slow corner, 142 at the fast one). The only failures are pulse-limit failures of the root
outputs, on every low pulse of the fast sources, switching or not:

.. list-table::
   :header-rows: 1

   * - Corner
     - Root
     - Narrowest high (ns)
     - Narrowest low (ns)
     - Limit (ns)
   * - slow
     - core
     - 3.661
     - 3.481
     - 3.571
   * - slow
     - memory
     - 5.096
     - 4.904
     - 5.000
   * - fast
     - core
     - 3.606
     - 3.536
     - 3.571
   * - fast
     - memory
     - 5.033
     - 4.967
     - 5.000

The narrowest pulse of each switch equals the steady one at both corners, so no switch adds a
narrow pulse. The low pulses fall short of half the period by about 90 ps at the slow corner and
35 ps at the fast one, so both corners fail the limit.

Release run r15, corner parasitics
----------------------------------

``make modeswitch-netlist NETLIST=build/r15/final/dmc_top.v`` ran the release netlist with every
cell annotated at the slow and fast corners (seed 1). Each corner's SDF is written from the
corner's SPEF, the extraction with the sign-off's capacitance scale (1.12 slow, 0.88 fast). At
both corners all four switches of each root completed and every request was answered in order
(143 at the slow corner, 143 at the fast one, 34 of them while the switches ran), with four
response beats held at a core select. The only failures are ``PULSE``, on the low pulses of the
fast sources, switching or not.

.. list-table:: r15 final netlist, seed 1, every switch (ns)
   :header-rows: 1

   * - Corner
     - Root
     - Narrowest high
     - Narrowest low
     - Limit
   * - slow
     - core
     - 3.660
     - 3.482
     - 3.571
   * - slow
     - memory
     - 5.096
     - 4.904
     - 5.000
   * - fast
     - core
     - 3.606
     - 3.536
     - 3.571
   * - fast
     - memory
     - 5.024
     - 4.976
     - 5.000

Every switch gives the same narrowest pulses as the steady clock, so no switch adds a narrow
pulse. On the nominal SPEF at both corners the same netlist gave 3.471 ns core and 4.902 ns memory
at the slow corner and 3.556 and 4.976 ns at the fast one.

Release run r17
---------------

``make modeswitch-netlist NETLIST=build/r17/final/dmc_top.v`` ran release 1.1's netlist the same
way, on its corner SPEFs. At both corners every switch completed and every request was answered
in order (143 at the slow corner, 142 at the fast one), with four response beats held at a core
select, and the only failures are ``PULSE`` on the low pulses of the fast sources.

.. list-table:: r17 final netlist, seed 1, every switch (ns)
   :header-rows: 1

   * - Corner
     - Root
     - Narrowest high
     - Narrowest low
     - Limit
   * - slow
     - core
     - 3.662
     - 3.480
     - 3.571
   * - slow
     - memory
     - 5.097
     - 4.903
     - 5.000
   * - fast
     - core
     - 3.607
     - 3.535
     - 3.571
   * - fast
     - memory
     - 5.025
     - 4.975
     - 5.000

Final netlist of r24
--------------------

r24's final netlist (the repaired RTL, byte for byte r23's with the skew stage's leaf buffer) was
run with ``make modeswitch-netlist NETLIST=/work/r24/build/r24/final/dmc_top.v`` at the slow and
fast corners, seed 1, every cell annotated.

At c22ba3a, before the two test changes below, the run failed more than the pulse check. At both
corners port 1's first read (0x01002340, 2.969 us) was answered with unknown data. The trace, on a
dump of every net of the flat netlist from 1.4 to 2.975 us: the read of ``rb0`` had bit 6 of its
address unknown, which is ``rb_rd_row[13]``, port 1's active row bit 6, a register without reset.
Its next state is ``a21o`` of ``a21oi`` gates that read its own output twice, so an unknown output
stays unknown in four-state simulation, where the chip loads a value. This is the pessimism that
r09's run found on port 3's bit of the same row (above); r13 to r17 did not show it. At the fast
corner the memory root's monitor also failed ``WHOLE`` at the first move to ``clk_safe``
(3.706 us), then ``LOCK`` at 4.445 us and ``COVERAGE`` (no memory root switch seen): the root rose
0.47 ns after each ``clk_safe`` edge and so 1.998 ns after a ``clk_mem_src`` edge, inside the
2.0 ns window, on every pulse; no lag for ``clk_safe`` had been learnt, and the monitor gave each
``clk_safe`` pulse to the fast source. The LOCK check reads the monitor's source edge, so it
followed.

Test changes (tests/modeswitch):

* Start values. In the register wrappers, a register whose output is unknown and that would load
  an unknown D outside shift loads a start value of its own instead, drawn once per register, as
  the RTL bench draws start values. A register with a known value loads unknown data as it is.
* Monitor. Where both sources have an edge in the window, a source whose lag is known and more
  than 0.25 ns off the measured delay is not taken, and the other is taken and its lag learnt.

With both, the RTL run and the RTL self-test pass (every fault still caught), and the netlist run
at both corners fails only ``PULSE``, on every low pulse of the fast sources as in r14 and r17.
Every switch completed (four per root) and every request was answered in order: 37, 37, 35 and 35
at the slow corner, 36, 38, 34 and 34 at the fast one, with four response beats held at a core
select.

.. list-table:: r24 final netlist, seed 1, narrowest pulses of the run (ns)
   :header-rows: 1

   * - Corner
     - Root
     - Narrowest high
     - Narrowest low
     - Limit
   * - slow
     - core
     - 3.652
     - 3.480
     - 3.571
   * - slow
     - memory
     - 5.086
     - 4.914
     - 5.000
   * - fast
     - core
     - 3.606
     - 3.536
     - 3.571
   * - fast
     - memory
     - 5.034
     - 4.966
     - 5.000

The netlist self-test with the changed monitor and start values (``make
modeswitch-netlist-self-test NETLIST=/work/r24/build/r24/final/dmc_top.v``, root muxes without
their interlock, slow corner, every cell annotated) fails as it should: ``WHOLE`` at 0.976 us (a
core root pulse from 964.714 to 975.646 ns that no source made whole) and ``PULSE`` with a core low
pulse of 1.926 ns at 0.985 us.

Root paths timed alone
----------------------

``tests/modeswitch/root_balance.py --out build/modeswitch/root_balance`` times candidate paths
from the fast source pin to the root in OpenSTA with the kit's Liberty, one corner at a time, with
the source pin slews and root net loads of r15 (0.094 pF core, 0.065 pF memory) and 1.5 fF on each
inner net. It gives the fall delay minus the rise delay in ps, by which every low pulse shrinks.

.. list-table:: Fall minus rise, source pin to root (ps)
   :header-rows: 1

   * - Path
     - Load (pF)
     - Slow
     - Typical
     - Fast
   * - ``and2_2``, ``or2_2``, ``mux2_2`` (as built)
     - 0.094
     - +96.8
     - +67.3
     - +36.7
   * - Four ``nand2_2``
     - 0.094
     - +102.9
     - +55.9
     - +43.1
   * - Two ``nand2_2``, then ``mux2_2``
     - 0.094
     - +36.3
     - +22.6
     - +12.5
   * - Four ``nand2_2``, ``inv_2``, ``inv_4``
     - 0.094
     - -8.5
     - -6.9
     - -4.7
   * - Four ``nand2_1``, ``inv_1``, ``inv_4``
     - 0.094
     - +3.2
     - +2.2
     - -0.2
   * - Four ``nand2_1``, ``inv_1``, ``inv_4``
     - 0.065
     - +4.4
     - +3.7
     - +0.5

The built path's +96.8 ps at the slow corner matches the 0.1 ns that the netlist simulation
measures, so the script models the cause. Pairs of inverting stages cancel only where the pairs
are loaded alike. With four NAND stages the root stage drives the tree's 94 fF alone, its slow
fall (two NMOS in series) is not matched, and the path is no better than the one built. A path
whose last two stages are inverters of rising drive brings the distortion under 10 ps at every
corner, ten to twenty times less than today. No path reaches zero at all three corners, because
the stages' rise and fall delays scale differently with voltage and temperature. Since the
pulse limit equals the nominal source pulse, any residue of either sign leaves one pulse short
of it, so such a root would still miss the limit by a few ps.

The change has not been made. It touches the root mux and gate cells of the RTL, the mode
constraints that name their pins and the tree step that sizes them, and it needs a new layout
and sign-off.

What is open
------------

The duty-cycle distortion of the root mux path fails the specification's pulse limit at the
slow and fast corners on every low pulse of both fast sources. The limit is not eased here. A
root of four NAND stages and two inverters would cut the distortion from about 0.1 ns to under
10 ps by the timing above, and would still leave one pulse a few ps short of the limit at each
corner.
