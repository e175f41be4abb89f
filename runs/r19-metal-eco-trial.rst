r19 ECO trial: a logic change in metal alone
============================================

The metal-only ECO stage ran once on release 1.2's layout, as a trial. The case is
``tests/cases/eco_trial_err_valid``, a test case and not a fix: its RTL patch makes port 0 report
an error only together with a valid response (``p0_rsp_err = p0_rsp_err_beat & p0_rsp_valid`` in
``dmc_top``), and its netlist edit builds that from two spares ahead of the port's output buffer.

.. code-block:: text

   gate nand2 A=p0_rsp_err$_DFFE_PN0P_/Q B=p0_rsp_valid$_DFF_PN0_/Q Y=eco_p0_rsp_err_n
   gate inv A=eco_p0_rsp_err_n Y=eco_p0_rsp_err
   connect output2/A eco_p0_rsp_err

The base was the final database of the flow folder ``build/r18`` once it had been run again at
9a7f4d1 from its route stage, whose ECO database is byte for byte r19's (same MD5). The command was
``make eco-metal-check ECO_CASE=eco_trial_err_valid FLOW_OUT=build/r18``, at four threads. Nothing
of the trial is released.

What the stage did
------------------

.. code-block:: text

   eco_metal: 2 gates, 1 connections, 0 disconnections, 0 net removals from netlist.eco
   eco_metal: base, setup 0.114 ns, hold 0.116 ns
   eco_metal: new net eco_p0_rsp_err
   eco_metal: new net eco_p0_rsp_err_n
   eco_metal: netlist.eco:2: nand2 is spare_c061_nand2_1 at 333.12 1443.96, 45.9 um from its pins
   eco_metal: netlist.eco:3: inv is spare_c061_inv_1 at 324.00 1432.62, 117.3 um from its pins
   eco_metal: all 195603 cells have the base's master, location and orientation after the edit
   eco_metal: 5 nets routed again, 62132 untouched nets given back their guides
   eco_metal: 0 nets without global route guides get guides over their pins
   eco_metal: 5 nets routed again, 489.9 um of wire before, 747.4 um after
   eco_metal: spares used: spare_c061_inv_1, spare_c061_nand2_1
   eco_metal: 0 routing violations, 0 antenna violations (base 0)
   eco_metal: all 195603 cells have the base's master, location and orientation after routing
   eco_metal: after, setup 0.114 ns, hold 0.116 ns
   eco_metal: spare_c061_inv_1/Y, setup 2.944326 ns, hold 0.220137 ns
   eco_metal: spare_c061_nand2_1/Y, setup 2.944327 ns, hold 0.220137 ns

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Base
     - After the ECO
   * - Setup, worst, flow constraints at the slow corner
     - +0.114 ns
     - +0.114 ns
   * - Hold, worst, at the fast corner
     - +0.116 ns
     - +0.116 ns
   * - Slack at the new gates' outputs (setup, hold)
     - 
     - +2.944 ns, +0.220 ns
   * - Nets routed again
     - 
     - 5 (net2 and net68, the two new nets, cluster 61's tie net)
   * - Wire on those nets
     - 489.9 um
     - 747.4 um (+257.5 um)
   * - Spares used
     - 
     - ``spare_c061_nand2_1``, ``spare_c061_inv_1``
   * - Cells added, moved or resized (stage's own comparison of 195,603 cells)
     - 
     - none
   * - Detailed-route violations, antenna violations
     - 0, 0
     - 0, 0

Checks
------

``make eco-metal-check`` ends with the base-layer comparison of the GDS (``flow/base_layers.py``):
every layer below Metal1 (Activ, GatPoly, Cont, the implants, NWell and the marker layers, ten in
all) of the ECO's GDS equals the base's, over 147 cells and 196,168 placements, in 11.3 s.

The trial then ran the sign-off's checks on the ECO database with its own configuration
(``signoff/eco_trial.toml``: the block's limits, a frozen table that keeps the base layers and the
placement of the base database, and goals of no cell added, moved or resized), as
``signoff run signoff/eco_trial.toml --only equiv,frozen,goals,timing,routing,antenna,lvs,drc
-D flow=build/r18/eco_metal/eco_trial_err_valid -D base=build/r18 --out build/signoff/eco-trial``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - equiv
     - PASS, 6 of 6: the ECO's netlist equals the synthesis of the patched RTL
   * - frozen
     - PASS, 2 of 2: base layers and placement as in the base database
   * - slack, corners, parasitics, clocks, electrical, sdc, constrained, exceptions
     - PASS in func, safe and shift at every corner
   * - antenna
     - PASS
   * - lvs
     - PASS, 10 of 10
   * - routing
     - PASS, 6 of 6
   * - drc
     - PASS, 0 violations (4,540 s)
   * - goals
     - The trial's own goals pass: no cell added, moved or resized. The block's two locked goals
       (the read stream's interval and the die area) were not judged, since their figures come
       from the bench and placement checks that this run left out, so the run ended SIGNOFF
       FAIL on ``goals`` alone.

The sign-off's setup and hold on the ECO database are +0.114 ns (func, slow) and +0.094 ns, as on
r19.

The detailed router took four passes (107, 105, 101 and 0 violations), and the whole target,
patched synthesis, stage and GDS, took 35 minutes beside the release run's flow.

The stage also refuses a change it cannot make in metal. ``make eco-metal
ECO_CASE=eco_bad_no_spare`` asks for a four-input NAND, which no cluster holds, and stopped before
any change with ``the edit needs 1 spares of function nand4 and 0 are free`` (make exit 2). A
scratch copy of the stage that moved one cell by a site failed its cell comparison, and
``flow/base_layers.py`` failed on a GDS with one cell moved, one master swapped and one extra Activ
box (runs on a scratch base built from r17, before r19 existed).

Not run or not checked
----------------------

- The block's checks outside the list above (bench, gate-level bench, power, drop and the rest)
  were not run on the ECO database, and the two locked goals that need them were not judged.
- The trial's base was the flow folder ``build/r18`` after its rerun at 9a7f4d1, whose final
  database, DEF and netlist are byte for byte r19's. Its GDS differs from r19's only in the file
  (the base-layer comparison of the two passes).
- The stage inserts no diodes, so a change whose new wire breaks an antenna rule would fail the
  stage rather than be repaired. Jumpers would be a metal-only repair and are not tried.
- The statements ``disconnect`` and ``remove`` of the edit format have not been through a routed
  run.
- The gate-level bench was not run on the ECO's netlist, and the bench itself does not test the
  patched behaviour.
