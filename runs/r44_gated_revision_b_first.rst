Run r44: the gated revision B, first layout (stopped)
=====================================================

``make signoff-doppler`` on commit 4efb6c6 beside run r43, with the
release 1.2 flow. The tree stage ended at -3.55 ns of setup at the slow
corner, and the ECO stage read -3.77 ns before its repair and -4.52 ns of
setup with -0.87 ns of hold after it (``repaired_slack.rpt``). The worst
asynchronous paths ran from the core reset's synchronizer through a
string of some 30 slew buffers to the new twiddle port registers
(recovery -1.26 ns). The run was stopped during the ECO's routing, once
run r43 had shown that the hold repair moves registers away from their
leaf buffers. Run r46 is the same revision on the flow that holds them.
