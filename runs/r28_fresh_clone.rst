Run r28: make signoff from a fresh clone
========================================

A fresh clone of commit 5e04795 (the flow of commit 6c50989; later commits
change documents and records only), with its own empty build folder, ran
``make signoff`` in 59 minutes 37 seconds: both revisions from synthesis to
GDS, the first extraction and ECO of each, revision B's route-fix stage,
the whole sign-off of each and the project's own checks. The make ended
with ``sign-off: base exit 0, revision B exit 0``. The verdicts::

    SIGNOFF PASS correlator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check does not apply in a clone whose folder has no locked limits
beside it; it passed in the project's own tree (run r27). Each revision's
first extraction is a partial sign-off run (``--only parasitics,antenna``)
that gives the ECO its parasitics and antenna report. Revision B's reported
one antenna violation (ratio 211 at an address pin of the direct engine's
set 0, bank 1) and so printed ``SIGNOFF FAIL``; the ECO put a diode there,
and the whole sign-off's antenna check passed.

Own checks, both revisions: scan shift simulation through all eight chains
(6,433 and 6,947 flip-flops), four-state simulation (509 checks, none
unknown), no TopMetal2 shapes, and block figures (final utilization 58.64%
and 61.76%, bound 62%) passed.

The figures equal those of run r12 for the base (setup +0.118 ns, hold
+0.033 ns, cell area 790,824 um2, power 36.28 mW) and those of run r26 for
revision B (setup +0.082 ns, hold +0.035 ns, cell area 832,869 um2, power
36.66 mW); the revision's 17 figures in ``runs/signoff.csv`` came out
identical.
