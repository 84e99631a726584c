Run r25: revision B with shared tie cells
==========================================

``make signoff-doppler SIGNOFF_RECORD=--record`` in a clone with its own
build folder, on run r24's flow with shared tie cells (commit 9d68a29 here;
the clone's branch held the same change). The synthesized netlists and the
base's floorplan were copied in; every layout stage of revision B ran.

The global-route stage gave each tie cell at most 16 loads within a 40 um
tile and kept its net whole: 1,069 tie cells served 8,652 loads, where the
tree builder had made 3,842 tie cells before (run r22). At the end of the
clock-tree stage the cell area was 794,631 um2 against 823,340 um2 in run
r22, setup -0.005 ns and hold +0.031 ns on estimates, and 57 cells had moved
200 um or more since placement.

The first extraction gave setup +0.049 ns and hold -0.014 ns at the fast
corner, and one antenna violation (ratio 211 at an address pin of the
direct engine's set 0, bank 1), for which the ECO put in a diode. The ECO
added 683 hold buffers. Sign-off then passed every check up to LVS but
slack, which failed by 0.009 ns::

    slack  setup/func/slow_1p08V_125C -0.009397 ns, u_accumulator.u_set1_bank0 A_DOUT[15]
           to u_inverse_fft.read_capture0[15]; 1 of 14708 endpoints miss

On the ECO's own reading that path had met the margin of 0.05 ns; its hold
buffers and routing took it below zero. The final utilization of this
layout was 61.75% (block figures, bound 62%). The run was stopped during
DRC, and the ECO's setup margin was raised to 0.1 ns (commit 6c50989).
The clone's frozen check could not run here, because the base's final
layout had not been copied into it.
