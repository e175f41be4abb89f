Runs
====

Every run that decided something, newest first. Timing is at the slow corner (hold at the fast
corner) with 5% OCV and the specification's uncertainties, in ns; placed runs use estimated
parasitics and ideal clocks. Overflow and DRC are blank until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (core / memory)
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells, utilization
   * - `r25 <r24-signoff.rst>`_
     - b4a7ea2, clean checkout, one ``make signoff``
     - SIGNOFF PASS, 29 checks; release 1.3
     - +0.029 (sign-off, func)
     - none
     - +0.099 (sign-off, func fast)
     - wire overflow 3 at global route, 4 at the fresh route
     - 0 after the ECO round and the skew stage; deck DRC 0
     - databases byte for byte r24's
   * - `r24 <r24-signoff.rst>`_
     - 01779b6 to the ECO round from a clean checkout, c22ba3a skew stage on
     - ``make signoff``: SIGNOFF PASS, 29 checks; the project's own checks pass
     - +0.029 (sign-off, func)
     - none
     - +0.099 (sign-off, func fast)
     - wire overflow 3 at global route, 4 at the fresh route
     - 6 after the antenna round, 0 after the ECO round and the skew stage; deck DRC 0
     - 62.6%, 43,906 cells synthesized, 884 spares; databases byte for byte r23's
   * - `r23 <r23-new-layout.rst>`_
     - b849b16 to detailed routing, feac2a2 ECO round, 0093a3c skew stage on
     - ``make signoff`` twice in one checkout: at feac2a2 SIGNOFF FAIL on setup alone; at 0093a3c every check passes but slack fails on the stale pending row, and the clock script fails its leaf-net rule
     - -0.048 at feac2a2; +0.029 with the skew stage (sign-off, ``--only`` rerun)
     - none with the skew stage
     - +0.099 (sign-off, func fast)
     - wire overflow 3 at global route, 4 at the fresh route
     - 6 after the antenna round, 0 after the ECO round and the skew stage; deck DRC 0 at both commits
     - 62.6%, 43,906 cells synthesized, 884 spares, 74,624 decap
   * - `r22 <r20-repairs-trial.rst>`_
     - f0776d2
     - ``make signoff`` from a clean checkout; stopped in the ECO round, whose three routing calls kept one to three shorts of a core clock leaf net with VSS on Metal5
     - -0.269 before the ECO round; +0.017 by the round's own repair estimate
     - 
     - +0.120 (the round's estimate)
     - wire overflow 5 at global route, 2 at the fresh route
     - 12 after detailed routing and its antenna round; 1 to 3 in the ECO round's routing
     - 44,072-cell RTL plus the credit change; core skew with the SRAM pins 0.386 before the round, no buf_4 left in the chain
   * - `r20 <r20-repairs-trial.rst>`_
     - daa7254
     - flow to the clock reports, the RTL repairs with the tree stage's skew-bounded cut
     - -0.308 (ECO round, ``u_arbiter.holding``)
     - 
     - +0.119 (ECO round)
     - wire overflow 6 at global route, 3 at the fresh route
     - 15 after the antenna round, 0 after the ECO round; deck DRC not run
     - 44,072 cells synthesized; core skew with the SRAM pins 0.399
   * - `r19 rerun from the tree stage <r20-repairs-trial.rst>`_
     - f4632b5 with 23b149f's tree stage
     - flow to the clock reports from r19's placed database
     - +0.025 (ECO round, SRAM read data)
     - 
     - +0.120 (ECO round)
     - as r19
     - 0 after the ECO round; deck DRC not run
     - as r19; core skew with the SRAM pins 0.470
   * - `r19 ECO trial <r19-metal-eco-trial.rst>`_
     - 9a7f4d1
     - metal-only ECO of ``eco_trial_err_valid`` on r19's layout, with its own sign-off checks
     - +0.114 (flow, before and after)
     - none
     - +0.116 (flow)
     - 
     - 0 after the stage's routing; equiv, frozen, antenna, routing, DRC 0, LVS and timing checks pass
     - 2 spares used, no cell added, moved or resized
   * - `r19 <r19-spares-decap.rst>`_
     - 9a7f4d1
     - ``make signoff`` from a clean checkout to its end, recorded: SIGNOFF PASS, 29 pass; the clock script fails on core skew with SRAM pins (0.620 against 0.6)
     - +0.114 (sign-off, func slow; the ECO round's figure too)
     - none
     - +0.094 (sign-off, shift fast)
     - wire overflow 7 at global route
     - 14 after detailed routing and its antenna round (143 diodes, 7 jumpers), 0 after the ECO round; deck DRC 0, LVS pass; antenna, routing and electrical pass
     - 63%, 44,493 cells synthesized, 910 spares, 74,377 decap
   * - `r18 <r19-spares-decap.rst>`_
     - c7d3ff1
     - detailed routing and its antenna round; stopped in the ECO stage, since two repair calls in the round left all 94 antenna violations
     - 
     - 
     - 
     - wire overflow 7 at global route
     - 14 after the antenna round, with 94 antenna violations left
     - as r19 up to detailed routing
   * - `r17 <r17-metal4-capacity.rst>`_
     - 8a3cbf9
     - ``make signoff`` from a clean checkout to its end, recorded: SIGNOFF PASS, 29 pass
     - +0.164 (sign-off, func slow; the ECO round's figure too)
     - none
     - +0.071 (sign-off, shift fast)
     - wire overflow 13 at global route
     - 9 after detailed routing and its antenna round (117 diodes), 0 after the ECO round; deck DRC 0, LVS pass; antenna, routing and electrical pass
     - 62%, 44,501 cells synthesized
   * - `r16 <r16-clean-checkout.rst>`_
     - c44ef5a
     - ``make signoff`` from a clean checkout to its end, recorded: SIGNOFF PASS, 29 pass; every database identical to r15's
     - +0.096 (sign-off, func slow)
     - none
     - +0.105 (sign-off, shift fast)
     - wire overflow 370 at global route
     - as r15
     - 62%, 44,501 cells synthesized
   * - `r15 <r15-corner-capacitance.rst>`_
     - flow 2647878, sign-off 1f458b3
     - ``make signoff`` to its end (sign-off command at 1f458b3), recorded: SIGNOFF PASS,
       28 pass
     - +0.096 (sign-off, func slow; the ECO round's figure too)
     - none
     - +0.105 (sign-off, shift fast)
     - wire overflow 370 at global route
     - 4 after detailed routing and its antenna round (125 diodes), 0 after the ECO round; deck DRC 0, LVS pass; antenna, routing and electrical pass
     - 62%, 44,501 cells synthesized
   * - `r14 <r14-mask-and-sram-clock.rst>`_
     - flow 0978676 to detailed routing, ECO round and ``make signoff`` 1fd013a
     - ``make signoff`` to its end, recorded: SIGNOFF OPEN, 27 pass, slack open; own clock script fails skew with the SRAMs (0.700)
     - -0.492 (sign-off, func slow, memory domain; +0.067 on the flow's nominal extraction)
     - 87 endpoints, 14.05 ns in all (func slow)
     - -0.013 (sign-off, safe fast, one endpoint)
     - wire overflow 370 at global route
     - 8 after detailed routing and its antenna round (112 diodes), 0 after the ECO round; deck DRC 0, LVS pass; antenna, routing and electrical pass
     - 62%, 44,501 cells synthesized
   * - `x14 <x14-rdata-at-pins.rst>`_
     - 9460e2c with read data registers at their SRAM pins (trial)
     - fresh global route
     - -0.919 (fresh global route)
     -
     - -0.135 (same)
     - wire overflow 1,466 at global route
     -
     - 62%
   * - `r13 <r13-release-candidate.rst>`_
     - flow 2fda28e, views and sign-off 9460e2c
     - ``make signoff`` to its end, recorded: SIGNOFF FAIL, 25 pass
     - -0.473 (sign-off, func slow; -0.609 extracted before the ECO round)
     - 108 endpoints, 13.96 ns in all (func slow)
     - met in every mode and corner
     - wire overflow 488 at global route
     - 31 after detailed routing and its antenna round (145 diodes), 0 after the ECO round; deck DRC 0, LVS pass; antenna, routing and electrical pass
     - 62%, 43,214 cells synthesized
   * - r12 (no record; stopped in detailed routing for r13)
     - 3664beb
     - fresh global route; fitted wire values, SRAM output buffers
     - -0.11 after repair, -0.187 on the fresh global route (fitted estimates)
     -
     - +0.020 (fresh global route)
     - wire overflow 322 at global route
     -
     - 61%
   * - `e1 to e3 <e1-e3-fences.rst>`_
     - r11's netlist, trial scripts
     - global route (e3 stopped in repair)
     - -0.957 (e1), -0.591 (e2) on the fresh global route, kit wire values
     - -10.0 (e1), -51.9 (e2)
     - +0.027 (e1), -0.038 (e2)
     - wire overflow 208 (e1), 182 (e2)
     -
     - 61%
   * - `rc-fit <rc-fit.rst>`_
     - r11's databases
     - fit of the estimates' wire values to r11's extraction
     - -0.651 estimated against -0.693 extracted (kit values -0.182)
     - -46.87 against -44.80
     -
     -
     -
     -
   * - `r11 <r11-signoff.rst>`_
     - 0575d1d flow, ECO and sign-off at f853ca3
     - ``make signoff`` to its end, recorded in its own folder; ECO routing trial r11i
     - -0.406 (sign-off, func slow; -0.693 extracted before the ECO round)
     - 39 endpoints, 2.57 ns in all (func slow)
     - met in every mode and corner
     - wire overflow 291 at global route
     - 0 after the ECO round; deck DRC 0, LVS pass; SIGNOFF FAIL, 21 pass
     - 61%, 487 input and 341 output buffers
   * - `r10 <r10-edge-bound.rst>`_
     - 24f92b2
     - ECO round stopped (router in a guides-tiles iteration); no sign-off
     - -0.923 (extracted, before the ECO round)
     -
     - -0.007 (same)
     - wire overflow 279 at global route
     - 21 after detailed routing
     - 61%
   * - `r09 <r09-open-metal5.rst>`_
     - e509ae9
     - ``make signoff`` to its end, recorded: flow, ECO round, views, own checks, sign-off (SIGNOFF FAIL, 19 pass)
     - -1.307 (sign-off, func slow; safe +2.792, shift +3.058)
     - 102 endpoints, 9.44 ns in all (func slow)
     - -0.017 (one SRAM address pin, fast corner)
     - wire overflow 313 at global route
     - 0 after the ECO round (54 after detailed routing); deck DRC 0, LVS pass
     - 57,922 placed, 60.7%
   * - `r08 <r08-first-routing.rst>`_
     - 89d6635
     - detailed routing; whole sign-off on it without the ECO round (ECO stopped in detailed routing)
     - -7.127 (sign-off, extracted, worst of all modes)
     - setup misses 1,277 endpoints in func
     - -0.091 (output hold in shift)
     - wire overflow 442 at global route
     - 1,095 after detailed routing (Metal5 over the SRAMs)
     - 60%
   * - r07 (``make place``, no record)
     - 114213f
     - detailed placement with timing repair, final RTL
     - +0.117 / +0.302
     - 0
     - -0.046 (before the tree)
     -
     -
     - 57%
   * - `r06 <r06-source-trunks.rst>`_
     - ffa3682
     - clock trees only
     -
     -
     - +0.05
     -
     -
     - 60%
   * - `r05 <r05-release-pass.rst>`_
     - d4189eb
     - clock trees, global route stopped (not converging)
     - -0.53 (after the tree)
     -
     - +0.05
     - 3,062 (placed, three iterations)
     -
     - 60%
   * - `r04 <r04-first-tree-and-route.rst>`_
     - 89871be
     - clock trees, global route not converged
     - -0.49 (after the tree, the arbiter path since moved)
     -
     - +0.04
     - 14,546 (three iterations)
     -
     - 61%
   * - `r03 <r03-placed-timing.rst>`_
     - 87d664e
     - detailed placement with timing repair
     - +0.142 / +0.295
     - 0
     - -0.163
     -
     -
     - 53,862, 56.9%
   * - `r02 <r02-first-placement.rst>`_
     - 74b1759 (depth 16)
     - detailed placement, no timing repair
     - -7.78 / -4.76
     - -3226 / -1113
     - -0.057
     -
     -
     - 47,525 synthesized, 55%
   * - `r01 <r01-trial-synthesis.rst>`_
     - 74b1759
     - synthesis at depths 8, 16, 24
     -
     -
     -
     -
     -
     - 42,410 / 47,525 / 51,574
