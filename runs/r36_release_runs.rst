Run r36: release runs of both revisions
=======================================

``signoff run signoff/NAME.toml --release -j 8`` in the project's own
tree, each on its final layout: the base's of run r29 and revision B's of
run r35. The flow, the sign-off configuration and the record held the
files of commit 528340b in both runs. The verdicts::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults

They took 13 and 12 minutes. In both the lock check passed (the locked
limits equal the project's copy), the record check passed (17 of 17
figures of ``runs/signoff.csv`` equal those of runs r29 and r35), and DRC
ran with the kit's main rules, which a release of over 10,000 cells runs
without the extra ones. Revision B's frozen check passed against the base's
final layout. The figures equal those of runs r29 and r35: setup +0.202
and +0.118 ns, hold +0.031 and +0.047 ns, power 35.48 and 36.42 mW.

``make views`` then wrote and read back the hand-off views of both
revisions from the same layouts in 44 seconds, and ``make views-bad``
passed (a truncated LEF and Liberty view, and a layout without the spare
``spare_north_2_11``, each failed). The two spare lists are identical but
for their title line: 312 cells, the same cells, places and tie nets.
