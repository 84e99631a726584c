Run r51: the gated base built again on run r47's flow
=====================================================

``make signoff-base SIGNOFF_RECORD=--record`` on commit fdf921f, after
run r50's flow changes had been taken back. The make rebuilt the layout
from the tree stage and ran the whole sign-off, the own checks and the
final netlist's proof::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS block figures: utilization 59.00%, written to build/checks/correlator/block_figures.txt
    Verdict: EQUIVALENT (exit 0)

Every figure of sign-off's report equals run r47's but the simulation's
run time, so ``runs/signoff.csv`` did not change: power 24.489 mW, setup
+0.022 ns, hold +0.037 ns, clock slew 70 ps, drop 0.24%, cell area
795,694 um2. This is the base of release 1.3. Its layout pictures and
those of run r48 are in ``doc/images``, and ``make views`` wrote the
hand-off views of all three levels and read them back (2 minutes).
