Run r84: revision B1 made again on run r80's revision B
=======================================================

``make signoff-doppler-b1 SIGNOFF_RECORD=--record`` in a clone of commit
c638ce6, whose build folder was a copy of run r80's (the base's and
revision B's layouts, netlists and sign-off runs, with B1's layout
removed), with an empty ``HOME``. Make redid B1's sources and synthesis
for the proofs, its ECO stage with the other routed nets as the router's
first nets (run r83), the GDS, the sign-off run, the own checks, the
measured paths, the masks, the proof and the power check. 50 minutes,
sign-off with eight jobs::

    SIGNOFF FAIL correlator_doppler_b1 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
    FAIL  goals        12 of 13 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row correlator_doppler_b1:goals:nets_rerouted: remove the row

The one failure is the pending row of the goal that B1 now meets, which
commit 77a8ce8 took out (see run r85 for the run without it). Every other
check passed, and so did the project's own checks: scan shift simulation
(8 chains, 6,960 flip-flops), four-state simulation (509 checks), no
TopMetal2 shapes, block figures (final utilization 60.78%), the pin order,
the masks (Metal1 to Metal5 and Via1 to Via4 changed, nothing else), the
proof of the final netlist against B1's RTL (EQUIVALENT) and the power
check (B1 45.839 mW, revision B 45.838 mW, +0.001 mW).

================================ ============ ============
Figure                           Run r80      Run r84
================================ ============ ============
nets routed again (goal 80)      87           53
setup slack, slow corner         +0.134 ns    +0.133 ns
hold slack, worst corner         +0.055 ns    +0.055 ns
power, workload                  45.839 mW    45.839 mW
clock slew at register pins      74 ps        74 ps
cells added, removed, moved,     0, 0, 0, 0   0, 0, 0, 0
resized
wire length                      3.86728e6 um 3.86736e6 um
================================ ============ ============

The same twelve spares were used, and the new nets' routed lengths and
slacks are in the specification (*Revision B1*, *Timing, wires and
masks*). The pictures ``doc/images/b1_layout.png`` and
``b1_change.png`` are from this run's layout (``make
doppler-b1-pictures``).
