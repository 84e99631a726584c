Run r56: one make signoff of a fresh clone, all three levels
============================================================

A fresh clone of commit 7b662bc (no build folder), then ``make signoff``:
the base and revision B from synthesis to GDS with their ECO stages and
the setup-margin pass, revision B1 by its ECO stage on revision B's final
database, the whole sign-off of each, the own checks and the proof of
each final netlist. It took 95 minutes (5,706 s)::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
    sign-off: base exit 0, revision B exit 0, revision B1 exit 0

The lock check is not applicable in a clone; the record check passed all
17 figures in each against ``runs/signoff.csv`` of run r54. Every own
check passed (scan shift through 8 chains, four-state reset, TopMetal2,
block figures at 59.00%, 61.39% and 61.39%, pin order), and the team's
equivalence checker proved each final netlist equal to its RTL. The
synthesized netlist, the three final DEFs, the final netlists and every
sign-off figure but the simulation's run time equal those of run r54.
The commits after 7b662bc change documents and records only.
