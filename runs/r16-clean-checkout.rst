r16: release 1.0 rebuilt from one clean checkout
=================================================

Folder ``build/r16``. ``make signoff`` ran from a clean checkout of c44ef5a into an empty build
folder, beside the other projects' checkouts, so that the sign-off's lock check compared the
locked limits. Commit c44ef5a holds r15's flow unchanged and adds one SPEF a corner to the views.

Every stage's database from synthesis to the ECO round and the final database are identical
byte for byte to r15's (``cmp``), as are the final netlist and the SPEF apart from its date line.
The flow is deterministic at its fixed thread counts, so r16 is r15's layout built again from a
single commit, and r15's records hold for it.

Own checks
----------

The views were built, and each SDC read back alone passed with no warning. The clock script
passed in every mode and corner, now on the corner's SPEF (core skew with the SRAM clock pins
0.555 ns at the slow corner, against 0.528 on the nominal SPEF). The scan shift of the final
netlist (8 chains over 1,555 cycles), the four-state test and the crossing assertions passed.

Sign-off
--------

The sign-off command ran from ``make signoff`` with ``--record`` and ended, with the lock check
comparing the locked limits this time, with::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 364 s
    PASS  slack        63 of 63 items passed, 382 s
    PASS  gatesim      22 of 22 items passed, 878 s
    PASS  clocks       18 of 18 items passed, 1012 s
    PASS  lvs          10 of 10 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 4388 s
    SIGNOFF PASS dmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its sixteen recorded figures equal r15's in runs/signoff.csv, so the file did not change. The
whole ``make signoff`` took 3 hours (10,801 s) from the empty folder, on a machine that also ran r17
from its 22nd minute on.
