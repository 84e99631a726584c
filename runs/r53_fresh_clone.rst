Run r53: one make signoff of a fresh clone, all three levels
============================================================

A fresh clone of commit 24f8dd6 (no build folder), then ``make signoff``:
the base and revision B from synthesis to GDS with their ECO stages,
revision B1 by its ECO stage on revision B's final database, the whole
sign-off of each, the own checks and the proof of each final netlist. It
took 104 minutes beside the release runs of run r52 and the CI check::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
    sign-off: base exit 0, revision B exit 0, revision B1 exit 0

The lock check is not applicable in a clone; the record check passed in
each. Every own check passed (scan shift through 8 chains, four-state
reset, TopMetal2, block figures at 59.00%, 61.39% and 61.39%, pin order),
and the team's equivalence checker proved each final netlist equal to its
RTL. The synthesized netlists, the final DEFs and netlists, B1's ECO
database and every sign-off figure but the simulation's run time equal
those of runs r51, r48 and r49. The commits after 24f8dd6 change
documents, records, pictures and one planted fault of the lockstep check.

A clean clone of commit 3a4567b passed ``make ci`` with an empty ``HOME``
(39 steps, 0 failed, 31 minutes beside the runs above).
