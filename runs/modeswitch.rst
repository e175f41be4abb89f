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

The netlist ``build/r09/final/dmc_top.v`` was run at both corners with
``MODESWITCH_SDF_CELLS=clock`` (delays on the clock tree, root muxes, registers, gate latches and
SRAMs, none on the data path) and ``+short_init +gap_ns=300``. Neither run passes. Both were
stopped after the failures below, before their end, so the per-switch table was not printed. What
the logs show:

.. list-table:: r09 final netlist, steady root pulses from an ideal 50% source (ns)
   :header-rows: 1

   * - Corner
     - Core low pulse
     - Memory low pulse
     - Source to root mux, ``clk_safe``
   * - slow
     - 3.479
     - 4.901
     - 0.87
   * - fast
     - 3.535
     - 4.976
     - 0.37

* Every fast-source pulse at both roots fails ``PULSE``, because the root mux path (pin, gate
  AND, OR, mux) rises later than it falls. The core root's low pulse is 92 ps short of 3.571 ns at
  the slow corner. This is duty-cycle distortion of the cells, not a switching pulse, but the
  check as the requirement states it fails on it. Whether the limit is meant to allow for the
  cells' distortion needs a decision.
* The switches ran. Core status followed its select in 70 to 100 ns and memory status in 260 to
  850 ns, and both roots moved between their sources.
* About 0.4 to 0.8 us after the second memory switch back to ``clk_mem_src`` the memory side went
  unknown: the DRAM model saw an unknown command at the slow corner (10.43 us) and port 1 got read
  data with unknown bits at the fast corner (10.55 us), after which both runs failed ``TRAFFIC``,
  ``SWITCH``, ``HELD``, ``LOCK`` and ``REFRESH``. The cause is not known. The data path had no
  delays against a clock tree with them, so a hold race in the simulation is the first suspect,
  and a run with every cell annotated is needed to tell it from a fault of the netlist.
* One ``WHOLE`` and one ``LOCK`` failure in each run came from the monitor, which took a fast
  edge for a ``clk_safe`` edge 0.3 ns away. The monitor now keeps separate rising and falling lags
  per source. A second pair of runs with it (``NETLIST_RUN=r09-rerun``, same settings) no longer
  shows them, and reaches the same unknown command at 10.43 us (slow) and the same unknown read
  data at 10.55 us (fast), so that event repeats exactly. Its fast run still took two ``clk_safe``
  pulses for fast ones at 0.35 us, before any lag was known. The monitor now takes ``clk_safe`` in
  that case, which the RTL run and self-test pass, but which has not been run on the netlist.

``make modeswitch-netlist-self-test`` (root muxes without their interlock, slow corner, clock
cells) shows a core low pulse of 1.933 ns and a merged memory pulse of 12.4 ns (``PULSE``,
``WHOLE``) at the first move from ``clk_safe`` to the fast sources, 1 us into the run, so the
checks also fail on a bad netlist. That run was stopped there.

No netlist run with every cell annotated has finished: the annotation alone takes about 40
minutes.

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
  arcs become one vector arc with the delay of bit 0. Timing checks are not applied at all.
* Escaped names (``u_core_clock.root_mux``) are renamed to plain ones, because Icarus reads every
  unescaped dot in an SDF name as a level of hierarchy.

Icarus also looks up every SDF cell by a linear search, so annotating all 56,500 cells takes
about 40 minutes. ``MODESWITCH_SDF_CELLS=clock`` keeps only the 11,900 cells of the clock tree,
the root muxes, the registers, the gate latches and the SRAMs, which takes about 8 minutes, and
leaves the data path without delay. The cell models keep a precision of 10 ps, so netlist pulse
widths are good to about 10 ps. Icarus simulates about 0.01 us of this netlist a second, so a
netlist run loads the power-up counter of the scheduler with 32 once the memory root runs from
``clk_mem_src`` (and the DRAM model skips its 100 us wait), and leaves 0.3 to 0.6 us of traffic
between switches instead of 6 to 18 us.

The masters drive their outputs 2.9 ns after the interconnect clock and the DRAM model its read
data 5.0 ns after the PHY clock, the specification's port delays, in the RTL and netlist runs
alike. The chip's clocks are ideal, so the block's clock insertion shows as a lag of our
registers behind the chip's.

What is open
------------

The sign-off testbench's SDRAM and PHY models (``tb/sdram_model.sv``, ``tb/phy_model.sv``) do not
compile in Icarus 13: they and their package use associative arrays, ``ref`` arguments, a named
assignment pattern and ``inside``. The kit's sequential cell models do not simulate in Verilator
5.046 (a register's output never changes), and Verilator takes no SDF, so the netlist run must be
Icarus. The test therefore still uses its own DRAM model, ``tests/modeswitch/sdram_model.sv``. The
sign-off testbench's chip clock mux (``tb/chip_clock_mux.sv``) is shared, and the bench still
passes with it (``signoff run signoff/dmc.toml --only lock,design,bench``: bench 17 of 17).
