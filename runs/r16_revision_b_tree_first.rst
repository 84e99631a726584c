Run r16: revision B with its clock trees built before the electrical repair
==========================================================================

Run r15 left 129 register clock pins with up to 530 ps of slew. The trees
of run r13 were probed on the database of the global-route stage, with the
tree alone built in a scratch session each time. Neither the tree builder's
options (a slew limit at the sinks, copied clock gates, no timing, a smaller
cluster diameter) nor less crowding over the power memories (465 repair
buffers taken out of the north strip there, or the NCO's cells moved away)
changed the leaves. Comparing the placements before and after the tree
showed the cause: the tree builder moved 153 registers by more than 50 um,
some by 580 um, after it had clustered them under their leaf buffers::

    u_power_detector.energy[4]   placed (1115.0, 986.6)   after the tree (1125.6, 1413.7)
    tree of clk: latency 2602.1 to 2920.8 ps, skew 318.7 ps, largest slew at a register 460.2 ps

Built on the placed netlist, before the electrical repair, the same tree
moved one register, and its largest slew at a register was 86 ps. Revision B
got a global-route stage of its own that builds the trees first (commit
a42035f), and ``make signoff-doppler`` was run from there.

================================== ============ ============
Figure                             r15          r16
================================== ============ ============
largest slew at a register (tree)  460 ps       86 ps
setup slack, tree stage            -0.033 ns    -0.026 ns
global-route setup slack           -0.808 ns    -0.633 ns
global-route hold slack, slow      -0.641 ns    -0.350 ns
first extraction, setup            not read     -0.452 ns
first extraction, hold (slow)      not read     -0.277 ns
================================== ============ ============

The run did not reach sign-off. On the first extraction, 515 clock pins
(register pins and clock-buffer inputs) had over 150 ps of slew at the slow
corner, up to 1.01 ns, against 35 and 288 ps for the base on the same
measure. The electrical repair that followed the tree had moved the
registers instead (run r17). The ECO's setup repair changed nothing
(further steps cost more area than the tool's price allows), its
hold repair added 810 cells, and its detailed routing still had 8 Metal5
spacing violations after an hour, when the run was stopped.
