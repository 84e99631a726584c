Run r40: release runs of all three levels
=========================================

``signoff run signoff/NAME.toml --release -j 6`` in the project's own tree,
each on its final layout: the base's of run r29, revision B's of run r35
and revision B1's of run r39. The lock now holds B1's limits, and the
project's copy is equal to it. The verdicts::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 31 passed; not applicable: rebuilt, levels, faults

They took 14, 15 and 14 minutes. In each the lock check passed, and the
record check passed (17 of 17 figures of ``runs/signoff.csv`` equal those of
runs r29, r35 and r39). DRC ran with the kit's main rules, which a release
of over 10,000 cells runs without the extra ones. B1's frozen check (11 of
11) and goals (9 of 9: no cell added, removed, moved or resized, 44 nets
routed again) passed against revision B's final layout. The figures equal
those of runs r29, r35 and r39: setup +0.202, +0.118 and +0.118 ns, hold
+0.031, +0.047 and +0.046 ns, power 35.48, 36.42 and 36.42 mW.

``make views-revision`` wrote and read back B1's hand-off views from the
same layout in 23 seconds (``PASS views`` for the netlist, parasitics and
constraints, and for the abstract and timing views). B1's spare list marks
12 cells as used: six in group west_6, three in north_1, two in west_5 and
one in north_2.
