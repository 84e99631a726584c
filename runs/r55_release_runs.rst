Run r55: release runs of all three levels
=========================================

``signoff run signoff/NAME.toml --release -j 4`` in the project's own tree,
on the layouts of run r54, at commit 755bed2, each into a folder of its
own. The base's run went beside revision B's, and B1's followed B's::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler_b1: 31 passed; not applicable: rebuilt, levels, faults

They took 19, 20 and 20 minutes. In each the lock check passed
(the locked limits, tb/, the two bench patches and the workload cases
equal the lock), the record check passed all 17 figures against
``runs/signoff.csv``, and the goals passed (7 of 7, 7 of 7 and 12 of 12):
power 24.484 mW against 31.9 mW and 24.481 and 24.482 mW against 32.8 mW,
setup slack +0.147, +0.186 and +0.186 ns against 0.10 ns, and hold slack
+0.032, +0.047 and +0.047 ns against 0.03 ns. No pending list exists.

A clean clone of commit 755bed2 passed ``make ci`` through ``.ci/run``
with an empty ``HOME`` (39 steps passed, 0 failed, 1,653 s, beside the
release runs). The commits after it change documents and records only.
