Run r65: the release runs of release 1.4
========================================

``signoff run --release`` of each level's configuration in the project's
tree on commit 33a778a, on run r64's layouts and netlists (``-D layout=``,
``-D synth=``, and ``-D base=`` and ``-D start=`` for revision B and B1,
pointed at run r64's build folder), four jobs each, the three side by
side::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 31 passed; not applicable: rebuilt, levels, faults

The lock check (3 of 3) compared the locked limits, the record check
(17 of 17 in each) the figures against ``runs/signoff.csv`` from run r64,
and the goals passed 7, 7 and 12 of theirs: power at most 45.4, 46.3 and
46.3 mW, setup slack at least 0.10 ns and hold slack at least 0.03 ns
among them.
