Run r82: sign-off of run r80's layouts in the project's tree
============================================================

``signoff run`` of each level's configuration in the project's tree, on
run r80's layouts and netlists (``-D layout=``, ``-D synth=``, and ``-D
base=`` and ``-D start=`` for revision B and B1, pointed at run r80's
build folder), with the locked limits, run r80's rows of
``runs/signoff.csv`` and the pending rows as commit 8d27435 leaves them.
The base ran with four jobs beside run r80's revision B, revision B with
four beside its B1, and B1 with six beside CI::

    SIGNOFF PASS correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS correlator_doppler: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN correlator_doppler_b1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Revision B1's one open item is its bound on nets routed again, on its
pending row::

    OPEN  goals        11 of 12 items passed, 0 s
            fail nets_rerouted: 87 (at most 80) [open: 87 nets routed again against 80 (run r80): ...]

The lock check and the record check (17 of 17 against run r80's rows)
passed at all three levels, and revision B's and B1's goals on power,
setup and hold passed. ``signoff lock`` in the tree gave ``LOCK PASS``,
with every pending row on the locked list. These are not release runs
(``--release``), which allow nothing open: B1 would fail one on its
pending row, so it was not run.
