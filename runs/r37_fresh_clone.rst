Run r37: make signoff from a fresh clone
========================================

A fresh clone of commit 8855ab9, with no build folder, ran ``make signoff``
in 60 minutes: both revisions from synthesis to GDS, the first extraction
and ECO of each, revision B's route-fix stage, the whole sign-off of each
and the project's own checks. The make ended with ``sign-off: base exit 0,
revision B exit 0``. The verdicts::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone whose folder has no locked limits
beside it; it passed in the project's own tree (run r36). The record check
passed for both (17 of 17 figures each), and revision B's frozen check
passed against the base's final layout of the same run.

Own checks, both revisions: scan shift simulation through all eight chains
(6,433 and 6,947 flip-flops), four-state simulation (509 checks, none
unknown), no TopMetal2 shapes, and block figures (final utilization 58.47%
and 61.75%, bound 62%) passed.

The figures equal those of runs r29 and r35 to the last digit: setup
+0.202 and +0.118 ns, hold +0.031 and +0.047 ns, power 35.479 and 36.419
mW, cell area 788,482 and 832,746 um2, wire length 3.389 and 3.698 m,
drop 0.28% for both, clock slew 65 and 61 ps.

A first fresh clone, of commit 528340b, stopped at the base's ECO: its
Makefile resolved the build folder's path while make expanded the recipe,
before the first step had made that folder, and the ECO looked for its
parasitics under ``/signoff-pre-eco``. Commit 8855ab9 makes that path
absolute without resolving it. Release 1.0's clone run (run r28) had an
empty build folder from the start and so did not meet it.
