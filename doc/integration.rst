===========================
Lorandite-DMC integration
===========================

The chip places ``dmc`` between its interconnect on the north side and the DRAM PHY and pad ring on
the south side. Each of our two clock domains has its own glitch-free root mux, and so do the
chip's interconnect and PHY. The chip's clock controller keeps the four in step through a select
and status handshake. These notes give what the chip must provide and what it can rely on. The
ports and registers are specified in the Lorandite-DMC interface document.


Clock controller handshake
==========================

There is one select and one status per domain.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Signal
     - Dir
     - Use
   * - ``safe_sel_core``, ``safe_sel_mem``
     - in
     - The controller asks for ``clk_safe`` with 1 and for the fast source with 0. Asynchronous.
   * - ``safe_active_core``, ``safe_active_mem``
     - out
     - 1 while our root runs from ``clk_safe``. Asynchronous, from a flop on ``clk_safe``.

A switch runs as follows, shown for the core going to safe mode.

#. The controller raises ``safe_sel_core`` and holds it until ``safe_active_core`` has followed.
#. We synchronize it, drop every ``pN_req_ready`` and wait until every offered response beat has
   been accepted.
#. Our mux switches, and ``safe_active_core`` rises.
#. The controller switches the interconnect's root to ``clk_safe``, driven by
   ``safe_active_core``.
#. We keep the ports closed for 32 clocks of the new source, then open them.

The chip's interconnect mux must follow ``safe_active_core``, and its PHY mux ``safe_active_mem``.
Within 32 of our root's clocks after any change of a status, the chip's root must run from the
source that the status names at that time. That is 640 ns after a change to ``clk_safe``, 229 ns
after a change to ``clk_core_src`` and 320 ns after a change to ``clk_mem_src``.

The status also moves around a reset, and the same rule applies there. Every reset restarts the
domain on ``clk_safe``.

* At full rate (select low) the status is low during the reset, rises about 110 ns after release
  and falls again about 0.8 us later, when the domain moves back to its fast source. Our ports stay
  closed through all of it.
* In safe mode (select high) the status falls when the reset is asserted and rises again about
  110 ns after release. Our ports stay closed until 32 ``clk_safe`` clocks after it has risen.

A chip mux that ignores such a short pulse meets the rule as well, since the rule asks only where
it stands 32 clocks after each change.


Responses held during a switch
==============================

An offered response beat is never withdrawn, so a core switch waits until the interconnect has
taken every beat that we offer. The interconnect may hold one off for as long as it likes, and all
four request ports stay closed meanwhile. Its stall adds directly to the switch time, so a chip
that needs a bounded switch time must bound the stall too. If the interconnect never takes the
beat, the switch never completes.


Switch time and rate
====================

Without a stall, a core switch completes in about 0.75 us to ``clk_safe`` and 0.37 us back. A memory
switch waits for the bursts in flight and completes in at most about 1.3 us to ``clk_safe`` and
1.6 us back, or 1.5 us and 2.0 us if it meets the end of a DRAM initialization.

The refresh timer loses up to 0.1 us at each memory switch, and the refresh margin absorbs one
switch per refresh interval. The controller must therefore switch the memory domain at most once in
any 7.5 us (or once per interval, if software sets a shorter one). The core domain has no such
limit.


Stopped fast source
===================

If ``clk_core_src`` or ``clk_mem_src`` stops, high or low, the root of its domain stops with it, and
no switch can complete, because the switch logic runs on that root. The domain is recovered by a
reset.

#. Raise the domain's select and keep it high.
#. Assert the domain's reset for at least 60 ns while ``clk_safe`` runs. The reset clears both
   gates of the mux, also one whose source stopped high, and sets the mux request to ``clk_safe``.
#. Release the reset. The domain restarts on ``clk_safe`` and ``safe_active`` rises.

Keep the select high until the fast source runs again. Lowering it with a dead source stops the
root again, and only another reset with the select high brings it back.


Resets
======

``rst_core_n`` and ``rst_mem_n`` are active low. They can be asserted and released at any time,
independently. Each must stay low for at least 60 ns, three ``clk_safe`` periods, and ``clk_safe``
must run whenever a reset is released, since every restart begins on it.

A core reset drops every outstanding request without a response and withdraws offered response
beats. The chip must reset the interconnect's side of the four ports together with ``rst_core_n``.
A memory reset initializes the DRAM again, which takes about 101 us at full rate. DRAM contents are
not kept across a memory reset, because the initialization leaves the DRAM without refresh for
longer than eight intervals. At power-up both resets are asserted together.

The interface document, section Resets, gives what the masters see.


Test mode and scan
==================

``test_mode`` is static. While it is high, both roots run from ``clk_scan`` through the test MUX2
after each glitch-free mux, and the reset pins act on the flops directly, bypassing the reset
synchronizers. Shift is ``test_mode`` and ``scan_en`` high, at 25 MHz. Capture is ``test_mode``
high and ``scan_en`` low. Outside scan test both must be low.

There are eight chains. ``scan_in[5:0]`` and ``scan_out[5:0]`` are the core-domain chains and
``scan_in[7:6]``, ``scan_out[7:6]`` the memory-domain chains. The flops of the glitch-free muxes'
enable chains and reset synchronizers are clocked by the sources and are not on any chain. The
SRAMs are not tested through the chains, and their BIST inputs are tied off.


Spare cells
===========

The layout carries 910 spare cells in 70 clusters for fixes in metal alone. Each cluster has two
``sg13g2_inv_2``, one ``sg13g2_buf_4``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one
``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_mux2_1``, one ``sg13g2_xor2_1`` and two
reset flops (``sg13g2_dfrbp_1``), 14,987 um2 in all. The clusters follow the logic: the core is cut
into tiles of 225 um by 226.8 um, and a tile gets one cluster for every 25,000 um2 of placed cells,
at least one from 2,500 um2, set at the centroid of its cells. Most cells therefore have a cluster
within about 160 um. A cluster's flops belong to the domain of most scan registers around it (64
clusters core, 6 memory), though any flop can be clocked from either tree.

Spares are named ``spare_cNNN_KIND_N`` (``spare_c012_nand2_0``). Every input, the flops' clock,
data and reset included, is tied low through the cluster's own ``sg13g2_tielo`` cells
(``spare_cNNN_tie_N``), and every output is open, so no spare is on a scan chain, in a clock tree
or in a timing path. The combinational spares and their tie nets are marked dont_touch in the
database. The equivalence, structure, crossing and gate-level checks of the sign-off take them as
they are, since they drive nothing. The flow's placed check lists the spare flops' clock pins as
tied rather than unclocked.

A late fix runs as a metal-only ECO on the routed database (``make eco-metal``, see the README). It
maps each new gate onto the nearest free spare of that cell, moves the affected pins off their tie
nets and routes only the changed nets. It never places, moves or sizes a cell, and its check
compares every layer below Metal1 of the new GDS with the released one.

PHY expectations
================

* The PHY's root follows ``safe_active_mem`` as described above.
* Commands are 1:1 with the memory root. The PHY must give commands and write data the same delay
  to the DRAM, since word 0 of a write leaves with its WR.
* Read data may come back after any finite latency. Each RD must return exactly eight words, in
  the order of the RDs, each flagged by ``phy_rvalid``. Idle clocks between words are allowed.
* ``phy_cke`` stays high, and the block drives NOP during reset, the initialization wait and every
  memory switch.
* The PHY need not be reset with ``rst_mem_n``, because read words that arrive while the memory side
  is in reset or initializing are ignored.


Port timing budgets
===================

Every port output comes from a flop and every input goes into one. The outside share of each cycle
is given below, and the inside share is what remains after uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Mode
     - Clock period
     - Outside delay
     - Left inside
   * - ``pN_*``
     - ``func``
     - 7.1429 ns
     - 2.9 ns
     - 4.04 ns
   * - ``pN_*``
     - ``safe``
     - 20 ns
     - 2.9 ns
     - 16.5 ns
   * - ``phy_*``
     - ``func``
     - 10 ns
     - 5.0 ns
     - 4.7 ns
   * - ``phy_*``
     - ``safe``
     - 20 ns
     - 10 ns
     - 9.4 ns
   * - ``scan_*``, and every port in ``shift``
     - every mode
     - its clock
     - 40% of the period
     - 23.4 ns in ``shift``

Inputs are assumed to be driven by ``sg13g2_buf_4``. Output loads are 20 fF on ``phy_*`` and
10 fF elsewhere. The resets, selects and status outputs are asynchronous. They are constrained by
a maximum delay with their hold checks cut.

Clock insertion
===============

Insertion delay from each clock pin through our mux to a flop is at most 2.7 ns in ``func`` and
``safe``, with at most 0.6 ns of skew in each domain, so that the chip can balance its interconnect
and PHY clocks against ours. The table gives what run r24 measured on its routed layout with the
flow's own extraction, scaled at each corner as the sign-off scales it (``make clock-report``,
``dmc_top_clock.rpt`` among the views). "Through the mux" is the delay from the pin to the root mux output, and the insertion
runs from the pin to the registers' clock pins. The core side's SRAM clock pins are placed ahead of
the registers on purpose, to give their 5.6 ns read path more of the period, and the last column
counts them in the skew. The core's least register insertion is that of the command FIFO's full
flag, which the flow's skew stage clocks about 0.14 ns early on purpose, for setup on its paths
into the ports' mask selects.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Domain
     - Clock pin
     - Through the mux (ns)
     - Insertion, least, mean and most (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
     - Skew with the SRAMs (ns)
   * - ``func``
     - slow
     - core
     - ``clk_core_src``
     - 0.747
     - 2.142, 2.281, 2.370
     - 0.228
     - 1.984 to 2.020
     - 0.385
   * - ``func``
     - slow
     - memory
     - ``clk_mem_src``
     - 0.760
     - 1.912, 1.976, 2.265
     - 0.353
     - 2.004 to 2.046
     - 0.353
   * - ``func``
     - typ
     - core
     - ``clk_core_src``
     - 0.453
     - 1.346, 1.442, 1.518
     - 0.172
     - 1.237 to 1.267
     - 0.281
   * - ``func``
     - typ
     - memory
     - ``clk_mem_src``
     - 0.469
     - 1.200, 1.252, 1.475
     - 0.275
     - 1.260 to 1.293
     - 0.275
   * - ``func``
     - fast
     - core
     - ``clk_core_src``
     - 0.290
     - 0.907, 0.979, 1.044
     - 0.137
     - 0.833 to 0.858
     - 0.211
   * - ``func``
     - fast
     - memory
     - ``clk_mem_src``
     - 0.305
     - 0.804, 0.848, 1.029
     - 0.225
     - 0.855 to 0.882
     - 0.225
   * - ``safe``
     - slow
     - core
     - ``clk_safe``
     - 0.888
     - 2.283, 2.423, 2.511
     - 0.228
     - 2.126 to 2.161
     - 0.385
   * - ``safe``
     - slow
     - memory
     - ``clk_safe``
     - 1.089
     - 2.241, 2.306, 2.594
     - 0.353
     - 2.333 to 2.375
     - 0.353
   * - ``safe``
     - typ
     - core
     - ``clk_safe``
     - 0.544
     - 1.437, 1.533, 1.609
     - 0.172
     - 1.328 to 1.358
     - 0.281
   * - ``safe``
     - typ
     - memory
     - ``clk_safe``
     - 0.682
     - 1.413, 1.465, 1.688
     - 0.275
     - 1.473 to 1.506
     - 0.275
   * - ``safe``
     - fast
     - core
     - ``clk_safe``
     - 0.350
     - 0.968, 1.040, 1.105
     - 0.137
     - 0.894 to 0.919
     - 0.211
   * - ``safe``
     - fast
     - memory
     - ``clk_safe``
     - 0.456
     - 0.955, 0.999, 1.180
     - 0.225
     - 1.006 to 1.033
     - 0.225
   * - ``shift``
     - slow
     - core
     - ``clk_scan``
     - 0.885
     - 2.280, 2.420, 2.508
     - 0.228
     - 2.123 to 2.158
     - 0.385
   * - ``shift``
     - slow
     - memory
     - ``clk_scan``
     - 0.822
     - 1.974, 2.039, 2.327
     - 0.353
     - 2.066 to 2.108
     - 0.353
   * - ``shift``
     - typ
     - core
     - ``clk_scan``
     - 0.543
     - 1.436, 1.533, 1.608
     - 0.172
     - 1.328 to 1.357
     - 0.281
   * - ``shift``
     - typ
     - memory
     - ``clk_scan``
     - 0.511
     - 1.242, 1.295, 1.517
     - 0.275
     - 1.302 to 1.336
     - 0.275
   * - ``shift``
     - fast
     - core
     - ``clk_scan``
     - 0.348
     - 0.966, 1.038, 1.103
     - 0.137
     - 0.892 to 0.917
     - 0.211
   * - ``shift``
     - fast
     - memory
     - ``clk_scan``
     - 0.335
     - 0.834, 0.878, 1.059
     - 0.225
     - 0.885 to 0.912
     - 0.225

Power and supply drop
=====================

The block draws 126.8 mW at the typical corner on the bench's sustained workload
(``workload``, a 64-byte read stream on port 0 at full rate), with every pin's activity from that
simulation (run r19). Its supplies enter on the TopMetal2 straps over the whole block, and the
static drop at that power is 0.39% on VDD and 0.58% on VSS (7.0 mV at most), against 3% allowed. The chip's grid should reach every strap,
since the figure assumes each is fed.

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill every gap of four sites or more in the
rows, ahead of plain fill: 74,377 cells of 856,402 um2 in r19, beside the clock buffers, the root
muxes and the SRAM supply pins wherever the rows leave room. They are physical cells only, in the
DEF and GDS but not in the Verilog netlist. Only the static drop has been measured. A dynamic drop,
where the decap would count, has not.

Pins
====

Signal pins stand on the die edge, five tracks apart, on Metal2 along the north and south edges
and on Metal3 along the west edge. The supplies come in on TopMetal2 straps over the whole block.
The die is 2262.24 by 1508.22 um, with x counted from the west edge.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``p0_*``
     - north
     - Metal2
     - 30.08 to 550.60
   * - ``p1_*``
     - north
     - Metal2
     - 550.60 to 1071.12
   * - ``clk_core_src``, ``clk_safe``, ``clk_scan``, ``rst_core_n``, ``safe_sel_core``,
       ``safe_active_core``, ``test_mode``
     - north
     - Metal2
     - 1071.12 to 1191.12
   * - ``p2_*``
     - north
     - Metal2
     - 1191.12 to 1711.64
   * - ``p3_*``
     - north
     - Metal2
     - 1711.64 to 2232.16
   * - PHY command, address and write data (``phy_cke`` to ``phy_wvalid``)
     - south
     - Metal2
     - 791.12 to 1091.12
   * - ``clk_mem_src``, ``rst_mem_n``, ``safe_sel_mem``, ``safe_active_mem``
     - south
     - Metal2
     - 1091.12 to 1171.12
   * - ``phy_rdata``, ``phy_rvalid``
     - south
     - Metal2
     - 1171.12 to 1471.12
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - Metal3
     - 694.11 to 814.11 (from the south edge)

The exact place of every pin is in the LEF view.


Timing abstracts
================

Each abstract is a Liberty model of the block for one mode at one corner, written from the
routed block with its extracted parasitics, in a timer session that holds only that corner. They
are named ``dmc_top_MODE_CORNER.lib`` for ``func``, ``safe`` and ``shift`` at ``slow`` (1.08 V,
125 C), ``typ`` (1.20 V, 25 C) and ``fast`` (1.32 V, -40 C). They are written from the mode's
constraints without driving cells, so that no arc counts an outside driver.

A model gives, for every port, the setup and hold of inputs and the clock-to-output of outputs
against the clock pin that the mode uses, with the clock tree's insertion inside the arcs, and the
pin capacitances. It leaves out what happens inside the block (its own paths are closed at
sign-off), on-chip variation beyond the corner, the crossings between our domains, and the
asynchronous pins (resets, selects and status), which are constrained only by a maximum delay.
In ``safe`` and ``shift`` the clock arcs of ``clk_core_src`` end at the source-clocked enable
chains of the root muxes, about 2.6 ns from the pin at the slow corner, and are not data arcs.
The kit's extraction rules have one corner. The block is extracted once and each corner's SPEF
is that extraction with the sign-off's capacitance scale of the corner in its unit line (1.12 at
slow, 1 at typical, 0.88 at fast); each abstract and each clock report reads its corner's SPEF.


Hand-off views
==============

These views are built by the Makefile (``make views``) from the final routed database into
``build/flow/views`` (or the views folder of the flow folder given). Run r17 built all of them for
release 1.1. The sign-off passes on that run (see the README). Every port
other than the clock inputs has a buffer of its own between the port and the logic. In the
netlist each output bus port's net is named apart from its port (``phy_wdata_30_port`` for
``phy_wdata[30]``) and joined to it by an ``assign``, so that the SPEF's inner nodes of that net
do not read as pins of the port.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of ``dmc`` with the SRAMs referenced from the PDK
   * - LEF
     - Outline, pins by side, obstructions, supply pins on TopMetal2
   * - Liberty
     - Timing abstracts, one for each mode at each corner (see Timing abstracts)
   * - Netlist
     - Verilog of the final netlist, scan chains included
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner (``dmc_top_slow.spef``,
       ``dmc_top_typ.spef``, ``dmc_top_fast.spef``) with the sign-off's capacitance scale of
       that corner
   * - SDC
     - One file per mode: ``func``, ``safe`` and ``shift``. Each is read back by ``make views``
       in a timer session with only the views and the kit, and the build fails on any warning.
   * - Clock reports
     - ``dmc_top_clock.rpt``: insertion from each clock pin through the mux, skew per domain and
       clock-pin slew, in every mode at the slow, typical and fast corners
   * - Mode-switch simulation
     - The mode-switch testbench and its result
