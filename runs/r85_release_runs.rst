Run r85: the release runs of release 1.6
========================================

``signoff run --release`` of each level's configuration in the project's
tree at commit 77a8ce8, on the layouts and netlists of run r80 (base and
revision B) and run r84 (B1), with ``-D layout=``, ``-D synth=``, and
``-D base=`` and ``-D start=`` for revision B and B1, pointed at run r84's
build folder, which holds run r80's base and revision B unchanged. The
three ran side by side, four jobs each, in about 75 minutes::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 31 passed; not applicable: rebuilt, levels, faults

The lock check (3 of 3) compared the locked limits, the record check (17
of 17 in each) the figures against ``runs/signoff.csv`` (run r80's rows
for the base and revision B, run r84's for B1), and the goals passed 7, 7
and 12 of theirs, among them B1's bound of 80 nets routed again (53).
A release run allows nothing open under a sign-off check; the two
overflow rows of ``signoff/pending`` are the project's own, not sign-off
items. ``signoff lock`` in the tree gave ``LOCK PASS``.

Figures of the runs: the base 45.874 mW, setup +0.279 ns, hold +0.057
ns; revision B 45.838 mW, +0.156 ns, +0.055 ns; B1 45.839 mW, +0.133 ns,
+0.055 ns.
