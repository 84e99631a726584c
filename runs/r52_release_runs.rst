Run r52: release runs of all three levels
=========================================

``signoff run signoff/NAME.toml --release -j 4`` in the project's own tree,
on the layouts of runs r51 (base), r48 (revision B) and r49 (revision
B1), at commit f30f870. The base's run went beside revision B's, and B1's
followed B's::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 31 passed; not applicable: rebuilt, levels, faults

They took 21, 23 and 21 minutes. In each the lock check passed (the locked
limits, tb/, the two bench patches and the workload cases equal the
lock), the record check passed all 17 figures against ``runs/signoff.csv``,
and the goals passed, the power goals among them (24.49 mW against 31.9,
24.50 and 24.50 mW against 32.8). No pending list exists.
