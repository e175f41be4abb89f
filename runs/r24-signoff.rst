r24: the repaired RTL's layout from a clean checkout, signed off
================================================================

Folder ``build/r24``. The flow ran from a clean checkout of 01779b6 into an empty folder through
the ECO round (``make build/r24/eco.odb FLOW_OUT=build/r24``). The same checkout then moved to
c22ba3a, whose only change to the flow is the skew stage, and ran ``make signoff
FLOW_OUT=build/r24 SIGNOFF_ARGS="-j 12"``: the skew stage, the final views, the hand-off views, the
project's own checks and the sign-off. The stages before the skew stage were kept by their content
keys. Timing at the slow corner, hold at the fast corner, in ns.

Synthesis, the detailed routing database, the ECO round's database, the skew stage's database and
the final netlist are byte for byte those of r23 and of the trial of the new skew stage on r23's
ECO database, so r23's flow figures (runs/r23-new-layout.rst) hold for r24 unchanged: 43,914
cells synthesized, 68 spare clusters with 884 cells, global-route overflow 3 and 4, 6 detailed
routing violations after the antenna round, and the ECO round from -0.113 to -0.048 ns with no
violation left.

Skew stage
----------

The stage's log::

    skew: u_cmd_fifo.full_flag, miss 0.048 ns, net clknet_8_98__leaf_clk_core_regs (5 loads), gain 0.000 ns, setup at D 3.133 ns, hold at Q 0.249 ns
    skew: u_cmd_fifo.full_flag, miss 0.048 ns, net clknet_7_49_0_clk_core_regs (2 loads), gain 0.137 ns, setup at D 3.133 ns, hold at Q 0.249 ns
    skew: setup -0.048 ns, 1 registers take an earlier clock
    skew: u_cmd_fifo.full_flag takes clkbuf_skew_013379 on clknet_7_49_0_clk_core_regs, clock 2.280 ns before, 2.113 ns with the new net unextracted (2.144 estimated)
    skew: detailed routing ends with 0 violations

The full flag, which launched all three remaining misses, keeps a leaf net of its own: a new
``buf_16`` beside it, fed from the net two tree levels above its former leaf buffer. Extracted, its
clock arrives at 2.142 ns against the core mean of 2.281 ns. In r23 the stage had put the register
itself on the branch net above its leaf buffer, against the clock script's rule.

Sign-off
--------

``make signoff`` ended without error after 55 minutes from the skew stage on. The clock script
found every mode and corner within its limits and no register on a net that drives tree buffers;
the scan shift of the final netlist (8 chains over 1554 cycles), the four-state test and the
crossing assertions passed. The sign-off command ended with::

    PASS  drc          3 of 3 items passed, 2171 s
    SIGNOFF PASS dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, antenna, placement, crossings (11 of 11),
grid, bench (17 of 17), equiv, macros, parasitics, electrical, corners, coverage, slack (63 of
63), exceptions, constrained, clocks, sdc, gatesim (22 of 22), power, lvs, mutants, rtl, ir,
routing and drc. The command's record of the run is runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r19 (release 1.2)
     - r24
   * - Setup, func, safe and shift at the slow corner
     - +0.114, +2.807, +2.859
     - +0.029, +2.758, +2.758
   * - Worst setup path
     -
     - ``u_arbiter.link_run_core`` to ``u_port2.mask_pick[9]``
   * - Hold, worst
     - +0.094 (shift fast)
     - +0.099 (func fast, ``phy_rdata[30]`` to ``rword_data[30]``)
   * - Power at the workload (clock, sequential, SRAMs, combinational)
     - 126.8 mW (57.3, 59.5, 7.2, 3.0)
     - 129.9 mW (60.4, 59.5, 7.2, 2.8)
   * - Static drop, VDD and VSS
     - 0.58% (7.0 mV) worst
     - 0.43% (5.16 mV), 0.46% (5.56 mV)
   * - Cells synthesized (sign-off), placed, utilization
     - 44,493, 62,547, 62.67%
     - 43,906, 61,861, 62.61%
   * - Wire, vias
     - 5.244 m, 619,625
     - 5.121 m, 614,567
   * - Line and branch coverage; mutants by the main bench and in control
     - 98.8%, 98.5%; 30 of 30, 20 of 20
     - 98.9%, 98.7%; 29 of 30 (survivor 18), 20 of 20

Clock script, slow corner: core insertion 2.142 to 2.370 ns in ``func`` (skew 0.228 ns, 0.385 ns
with the SRAM clock pins), memory 1.912 to 2.265 ns (0.353 ns); most insertion in ``safe`` 2.511
ns core and 2.594 ns memory (doc/integration.rst, Clock insertion, from this run).

Mode switch on the final netlist
--------------------------------

``make modeswitch-netlist NETLIST=/work/r24/build/r24/final/dmc_top.v`` at the slow and fast
corners is in runs/modeswitch.rst (Final netlist of r24). Every switch completes and every
request is answered in order; the pulse check fails on every low pulse of the fast sources, as in
r14 and r17.

Stricter antenna deck
---------------------

The kit's antenna deck in its stricter reading (small diodes not counted, the copy made as in
the sign-off command's help on closing) ran on ``build/r24/final/dmc_top.gds`` in 23 minutes and
wrote a report with no item. r19's GDS had two nets over the ratio of 200, on gates inside the
SRAMs ``wb3`` and ``wb2``.

Not run on r24: a dynamic drop.

r25: the same from one clean checkout
-------------------------------------

``make signoff FLOW_OUT=build/r25 SIGNOFF_ARGS="-j 12"`` ran from a clean checkout of b4a7ea2 into
an empty folder, synthesis to sign-off in one command, in 2 hours (00:41 to 02:41, beside CI and
other runs). It printed ``SIGNOFF PASS dmc: 29 passed`` (deck DRC 2302 s), every project check in
``make signoff`` passed, and ``make`` ended without error. Synthesis, every stage database through
the final one and the final netlist are byte for byte r24's; the GDS differs only in its time
stamps (1,952 bytes of date fields, equal size). The clock report and the sign-off's record
(runs/signoff.csv) are the same as r24's. Release 1.3 is this run (doc/release-1.3.rst).
