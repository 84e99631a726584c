Run r76: sign-off of run r74's layouts in the project's tree
============================================================

``signoff run`` of each level's configuration in the project's tree, on
run r74's layouts and netlists (``-D layout=``, ``-D synth=``, and ``-D
base=`` and ``-D start=`` for revision B and B1, pointed at run r74's
build folder), with run r74's rows of ``runs/signoff.csv`` and the pending
rows of revision B's and B1's open goals in the tree. Unlike run r74's
clone, the tree holds the locked limits, so the lock check ran, and the
record check compared the figures with run r74's rows. The base and
revision B ran with four jobs each beside run r74's last level, B1 with
eight after it::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN correlator_doppler (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN correlator_doppler_b1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Revision B's one open item is its power goal::

    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 47.194 (at most 46.85) [open: 47.19 mW against the goal of 46.85 mW (run r74): ...]

Revision B1's open items are its three goals, each on its pending row::

    OPEN  goals        9 of 12 items passed, 0 s
            fail nets_rerouted: 140 (at most 80) [open: ...]
            fail power_mw: 47.195 (at most 46.85) [open: ...]
            fail setup_slack_ns: 0.095069 (at least 0.1) [open: ...]

The lock check and the record check (17 of 17 against run r74's rows)
passed at all three levels. The runs took 53, 56 and 47 minutes.

These are not release runs (``--release``), which allow nothing open:
revision B and B1 would fail them on their pending rows, so they were not
run. ``signoff lock`` in the tree gave ``LOCK PASS``, with every pending
row on the locked list.
