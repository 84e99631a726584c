Run r46: the gated revision B with its registers held through hold repair
=========================================================================

``make signoff-doppler`` on commit 62f223a, beside run r45. Holding the
registers through hold repair cured run r44's timing: the tree stage
ended at +0.018 ns of setup and +0.037 ns of hold at the fast corner,
with no register far from its leaf buffer (98 far sinks of every kind in
run r44). The ECO added 537 hold buffers. Sign-off passed slack (36 of 36)
and clocks (16 of 16). One SRAM input missed its slew limit,
``u_accumulator.u_set0_bank1.u_macro/A_DIN[63]`` at 0.709 ns against
0.595 ns at the slow corner. The run was stopped before DRC, once the
scan chains had been ordered by clock gate (run r45), and run r48 is the
same revision on that flow.
