rc-fit: wire parasitics of the estimates fitted to r11's extraction
===================================================================

Data from ``build/r11``: the detail-routed database ``droute.odb``, its OpenRCX extraction
``eco_before.spef`` (written by the ECO stage's own extraction session with the kit's
``IHP_rcx_patterns.rules``, 69,369 nets, 611,548 coupling capacitors) and the global-routed
database ``route.odb`` of the same netlist. Timing is func at the slow corner, in ns.

Cause
-----

Placement and global routing read far better than the extraction: -0.093 against -0.923 in r10,
-0.182 against -0.693 in r11. Every stage that estimates parasitics sources the kit's
``setRC.tcl``, a correlation made on other designs, so the tech LEF values are not used. Net by
net against r11's extraction that file is wrong in three ways. Metal5 gets half the capacitance
that the extraction finds (0.086 against 0.164 fF/um), and Metal5 carries 2.28 m of the 5.18 m of
routed wire on the nets that were fitted. Metal2 and Metal3 get 5.8 and 3.5 times their
resistance, and a via gets 2 ohm where the extraction counts 20. Total wire capacitance still
came out within 5% (854 pF estimated, 894 pF extracted), partly because the global router puts
more length on Metal2 than the detailed router leaves there, which hid the fault in totals. On
the long Metal4 and Metal5 nets of the critical paths it did not.

Fit
---

``flow/fit_rc_dump.tcl`` writes two tables. On ``droute.odb`` it walks each net's wires and
counts its length by layer and its vias by cut layer. On ``route.odb`` it routes again in the
session as the route stage does (the same 6,865,617 um) and reads back the length that the
estimates see. It gives one layer at a time 1 fF/um and reads the wire capacitance of every net.
The Steiner length of the placement estimate is read the same way. ``flow/fit_rc.py`` takes the
SPEF's total capacitance (ground and coupling) and the sum of its resistors. The SPEF declares
``PIN_CAP NONE``, so no pin capacitance is subtracted, and the generator stops on one that does
not. It fits 32,938 nets of 20 um or longer (31,204 signal, 1,734 clock) by non-negative least
squares.

Resistance fits the routed length and vias almost exactly (0.44 ohm/um on Metal2 to Metal5, 20
ohm a via). Capacitance was first fitted to routed length too. With those values the global-route
estimate read -0.871, 0.18 ns worse than the extraction. The global router puts 660 mm on Metal2
where the detailed router leaves 397 mm, and 2,081 mm on Metal4 against 1,836 mm, so a value per
routed um over-counts. The capacitance written is therefore fitted to the estimate's own length
on each layer. The low Metal2 value stands for wire that the detailed router later moves off
Metal2, and is not a property of the metal. The placement values are fitted to the Steiner length, one for signal and one for clock
nets.

.. list-table:: Values per layer (capacitance in fF/um, resistance in ohm/um)
   :header-rows: 1

   * - Layer
     - Kit file C
     - Fit on routed length C
     - Written C
     - Kit file R
     - Written R
   * - Metal2
     - 0.169
     - 0.117
     - 0.0743
     - 2.54
     - 0.439
   * - Metal3
     - 0.183
     - 0.158
     - 0.112
     - 1.54
     - 0.442
   * - Metal4
     - 0.166
     - 0.180
     - 0.172
     - 0.631
     - 0.437
   * - Metal5
     - 0.0857
     - 0.166
     - 0.164
     - 0.684
     - 0.440
   * - Via1 to Via4 (ohm a cut)
     -
     -
     -
     - 2.0
     - 20.0 to 20.1
   * - ``set_wire_rc -signal``
     - 0.173
     -
     - 0.200
     - 2.07
     - 2.06
   * - ``set_wire_rc -clock``
     - 0.145
     -
     - 0.153
     - 2.49
     - 2.50

Before and after
----------------

Each line is one OpenROAD session on a copy of the r11 databases: the timing views and the
database as ``load_stage`` reads them, the kit's ``setRC.tcl``, then ``flow/layer_rc.tcl`` where
the line says so, ``::clock_tree_built``, ``func.sdc``, propagated clocks, and either
``route_setup``, ``pin_access``, ``route_all`` and ``estimate_parasitics -global_routing``,
``estimate_parasitics -placement`` or ``read_spef eco_before.spef``. r10 was not used in the fit
and checks it on other data.

.. list-table:: Setup at the slow corner, func
   :header-rows: 1

   * - Parasitics
     - r11 WNS
     - r11 TNS
     - r11 failing endpoints
     - r10 WNS
     - r10 TNS
   * - Extracted (OpenRCX)
     - -0.693
     - -44.80
     - 162
     - -0.923
     - -4.91
   * - Global route, kit values
     - -0.182
     - -1.48
     - 31
     - -0.093
     - -0.23
   * - Global route, capacitance fitted on routed length
     - -0.871
     - -85.43
     - 231
     -
     -
   * - Global route, ``layer_rc.tcl``
     - -0.651
     - -46.87
     - 169
     - -0.838
     - -5.03
   * - Placement, kit values
     - -0.175
     - -1.32
     - 17
     -
     -
   * - Placement, ``layer_rc.tcl``
     - -0.493
     - -15.68
     - 123
     -
     -

The 200 nets on the worst extracted paths of each run (clock nets of those paths included) compare
as follows, as estimated over extracted total capacitance with pins. Rows without a run name are
r11.

.. list-table:: Estimated over extracted capacitance, 200 critical nets
   :header-rows: 1

   * - Estimate
     - Least
     - 10%
     - Median
     - 90%
     - Most
     - Within 10%
   * - Global route, kit values
     - 0.42
     - 0.81
     - 1.18
     - 1.52
     - 2.35
     - 32
   * - Global route, ``layer_rc.tcl``
     - 0.67
     - 0.91
     - 1.02
     - 1.26
     - 1.79
     - 118
   * - Placement, kit values
     - 0.22
     - 0.88
     - 1.04
     - 1.15
     - 1.68
     - 125
   * - Placement, ``layer_rc.tcl``
     - 0.25
     - 0.96
     - 1.10
     - 1.25
     - 1.91
     - 90
   * - r10, global route, kit values
     - 0.44
     - 0.63
     - 0.88
     - 1.24
     - 1.99
     - 48
   * - r10, global route, ``layer_rc.tcl``
     - 0.71
     - 0.88
     - 1.01
     - 1.24
     - 1.55
     - 109

With the fitted values the global-route estimate comes within 0.04 ns of the extraction on r11
and 0.09 ns on r10, and its total negative slack within 5% on both. The wire capacitance of the
critical nets, summed, goes from 0.90 to 1.01 of the extracted value on r11 and from 0.77 to 1.01
on r10.

From the fit and the sessions::

    [INFO GRT-0018] Total wirelength: 6865617 um
    fit_rc: capacitance on estimated length: 32938 nets, fitted/extracted p10 0.84 median 1.03 p90 1.35
    fit_rc: capacitance on routed length: 32938 nets, fitted/extracted p10 0.84 median 1.00 p90 1.24
    fit_rc: resistance on routed length and vias: 32938 nets, fitted/extracted p10 1.00 median 1.00 p90 1.00
    fit_rc: signal capacitance on Steiner length: 31204 nets, fitted/extracted p10 0.92 median 1.18 p90 1.54
    fit_rc: clock capacitance on Steiner length: 1734 nets, fitted/extracted p10 0.83 median 1.00 p90 1.24

The file is made again with::

    FIT_RC_MODE=routed FIT_RC_DB=build/r11/droute.odb FIT_RC_DUMP=build/rcfit/r11_routed.tsv \
      FLOW_OUT=build/rcfit openroad -no_init -exit flow/fit_rc_dump.tcl
    FIT_RC_MODE=estimated FIT_RC_DB=build/r11/route.odb FIT_RC_DUMP=build/rcfit/r11_estimated.tsv \
      FLOW_OUT=build/rcfit openroad -no_init -exit flow/fit_rc_dump.tcl
    python3 flow/fit_rc.py --routed build/rcfit/r11_routed.tsv --estimated build/rcfit/r11_estimated.tsv \
      --spef build/r11/eco_before.spef --run r11 --out flow/layer_rc.tcl

Use in the flow
---------------

Every stage that estimates parasitics now sources ``layer_rc.tcl`` right after the kit's
``setRC.tcl``, since that file sets every layer again, and the file is part of those stages' keys.
Both need the technology loaded, so neither can go in ``setup.tcl`` ahead of ``load_stage``.

Not checked
-----------

The flow has not been run with the file, so what repair does with the worse estimates (more
buffers, longer runs) is not known. Hold, the fast corner and the safe and shift modes were not
compared. The placement estimate still reads 0.2 ns better than the extraction, because a
Steiner tree sees neither the detours of the routes nor their coupling. Reading ``route.odb``
back without routing it again leaves the estimate with the stored guides alone. It then warns of
missing routes to pins on more than a thousand nets (EST-0026) and reads -0.107 with the kit's
values and -0.236 with the fit, so every comparison above routes again first. Reading the SPEF
warns that pins of the ``p0_rsp_rdata`` port nets are not found (STA-1652), as the ECO stage's
own reading of it does.
