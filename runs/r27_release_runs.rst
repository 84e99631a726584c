Run r27: release runs of both revisions
=======================================

``signoff run signoff/correlator_doppler.toml --release -j 8`` in the
project's own tree, on run r26's layout (the clone's revision B layout
folder copied into ``build/doppler/layout``; the flow files of both trees
are identical), at commit 5e04795. It took 14 minutes. The verdict::

    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults

The lock check passed (the locked limits equal the project's copy), and
the record check passed: the 17 figures of ``runs/signoff.csv`` for
revision B, written by run r26, equal this run's. Its figures: setup
+0.082 ns, hold +0.035 ns, power 36.662 mW, cell area 832,870 um2, wire
length 3.72 m.

The base's release run was repeated in the same tree at commit 752ef03,
on run r12's layout, in 13 minutes::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its lock and record checks passed too; the base's design and flow have not
changed since run r12.
