r10: edges bounded at 1.0 ns for repair
=======================================

Folder ``build/r10``, branch commits e9148f7 to 24f92b2, merged into the main line at bfe701d.
Timing at the slow corner, hold at the fast corner, flow constraints, in ns. The run stopped in
its ECO round, so it has no final views and no sign-off.

What changed
------------

On r09's extracted routes the worst setup paths ran through gates of drive 1 whose edges took 1.4
to 3.6 ns, which the kit's Liberty allows (2.5 ns, and the timer's own limits); on the routed
estimates the same nets had met. The flow constraints now bound every edge at 1.0 ns, about a
seventh of the core period, so that every repair of the flow sizes or buffers such drivers. The
sign-off constraints are unchanged.

A first try repaired slew and capacitance to 30% inside the limits and setup to 0.3 ns beyond the
constraints in the global route stage instead. Its setup repair stopped on a buffer whose pins the
global routes no longer reached (RSZ-0074, "found route to 3 pins, expected 4"), and that stage
went back to r09's script.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - r09
     - r10
   * - Repair stage (placement estimates): setup, cells
     - -0.05, 9,337 buffers in 1,958 nets
     - +0.18, 9,956 buffers in 2,393 nets, 656 resized
   * - First global route: wire overflow, setup
     - 273, -1.906
     - 329, -0.531
   * - Fresh global route: wire overflow, setup, hold
     - 313, -0.411, -0.039
     - 279, -0.093, -0.037
   * - Detailed routing: after eight iterations, after the antenna round
     - 45, 54 (143 diodes)
     - 18, 21 (153 diodes)
   * - Extracted, before the ECO round: setup, hold, misses
     - -2.902, -0.105, 180 of the kit's limits
     - -0.923, -0.007, 517 of the 1.0 ns bound

The ECO round
-------------

The round repaired 113 new and 114 resized cells and routed 500 nets again. Its detailed routing
stopped inside the router on its twelfth iteration, the first of the 'guides tiles' kind
(``vector<bool>::_M_fill_insert``), after eleven clean ones. The stage was changed to run the same
routing again bounded to the eleventh iteration and keep what it reached: 50 violations. The
antenna repair that the stage now makes then found 4 nets and added 10 diodes, and the routing
after it went 111, 61, 61 and entered a guides-tiles iteration at its fourth, where it grew to
31 GB and made no progress for ten minutes. It was stopped, since it endangered the sign-off run
beside it. What makes these iterations fail is not known; the ECO stage's guides, one box over
each changed net's pins on every layer, are the likely cause, since the detailed routing stage's
own guides-tiles iterations on the first router's guides ran clean.
