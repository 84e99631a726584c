Run r77: revision B's second ECO round with the old hold margin
===============================================================

Revision B's ECO stages, from the final stage of run r74's layout, with
the second ECO round repairing hold to 0.04 ns (0.01 ns over the repairs'
margin) in revision B and to 0.06 ns in the base (commit b314a74). The
stages ran in a copy of run r74's build folder, and the layout was timed
with ``signoff run --only parasitics,power,slack``.

The round inserted 603 hold buffers and routed 1,299 nets again, as in run
r73, whose revision B had the same margin, and the layout repeats run r73's
figures::

    figures: power_mw=47.174 period_ns=8.33 setup_slack_ns=0.17131 hold_slack_ns=0.043041

=========================== ============ ============
Figure (revision B)         r74 (0.06)   r77 (0.04)
=========================== ============ ============
hold buffers of the round   723          603
nets routed again           1,759        1,299
setup slack, slow           +0.117 ns    +0.171 ns
hold slack                  +0.057 ns    +0.043 ns
power, SRAMs complete       47.19 mW     47.17 mW
=========================== ============ ============

The margin that the base needs costs revision B 0.054 ns of setup on the
NCO's phase path, from whose logic B1 takes the NCO's load, and revision B
keeps 0.013 ns of hold over its goal without it. The power goal is missed
either way, which run r78 takes up.
