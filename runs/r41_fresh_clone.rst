Run r41: one make signoff from a fresh clone, all three levels
==============================================================

A fresh clone of commit d896fe6, with no build folder, and one ``make
signoff``: the base and revision B from synthesis to GDS with their ECO
stages, then revision B1 by its ECO stage on revision B's final database,
the whole sign-off of each, and the own checks. It took 81 minutes::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: lock, rebuilt, levels, faults
    sign-off: base exit 0, revision B exit 0, revision B1 exit 0

The lock check does not apply in a clone, which has no lock beside it; run
r40 ran it in the project's tree. The record check passed for all three (17
of 17 figures each), and so did every own check (scan shift through 8
chains, four-state reset, TopMetal2, block figures at 58.47%, 61.75% and
61.75%, pin order). B1's masks came out as Metal1 to Metal5 and Via1 to
Via4, and the team's equivalence checker proved B1's final netlist equal
to B1's RTL.

Every sign-off figure of the three levels equals that of runs r29, r35 and
r39, and the final DEF and netlist of each are identical to the project
tree's, byte for byte. The GDS files differ only in the creation date of
their header. So ``make`` rebuilds revision B's database exactly, and B1's
ECO reproduces its layout.
