Run r39: revision B1 signed off
===============================

``make signoff-doppler-b1 SIGNOFF_RECORD=--record`` in the project's tree
on the flow of commit cbe4bd0, with B1's testbench and model patches in
place: the ECO stage on revision B's final database of run r35 (the same
layout as run r38, since the stage is unchanged but for its reports), the
GDS, the pin order, the whole sign-off, the own checks, the timing of the
new paths, the masks and the equivalence proof. The make took 26 minutes.
The verdict::

    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed all 11 items: ports, pins, pin order, outline,
placement (no start cell moved or removed) and base layers against revision
B's final layout, and Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged. The goals passed: cells added, removed, moved and resized 0,
nets routed again 44 (at most 50). The crossings check passed with the
spare that holds take_events[6] under the snapshot's scheme. The run wrote
B1's rows of ``runs/signoff.csv``. The own checks::

    PASS check-pin-order: build/doppler_b1/layout/final.def gives the committed pin order
    PASS scan shift simulation: 8 chains, 6947 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output
    PASS TopMetal2 check: no TopMetal2 shapes in correlator
    PASS block figures: utilization 61.75%
    layers changed: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
    Verdict: EQUIVALENT (exit 0)

The block figures count the 12 used spares and check that each has every
input on a logic net and drives a net, and that the other 300 stand as the
floorplan put them. The new paths keep at least 4.5 ns of setup slack in
the core domain (the load buffer's net) and 0.157 ns of hold
(``b1_paths.rpt``, on sign-off's parasitics).

============================ =================== ===================
Figure                       r35 (revision B)    r39 (revision B1)
============================ =================== ===================
setup slack, slow            +0.118 ns           +0.118 ns
hold slack, fast             +0.0466 ns          +0.0465 ns
worst register clock slew    61 ps               61 ps
mean arrival, clk, slow      2.6094 ns           2.6095 ns
mean arrival, ring_clk, slow 1.3369 ns           1.3387 ns
static drop, worst rail      0.285%              0.285%
power, workload              36.419 mW           36.421 mW
wire length                  3,698,193 um        3,701,513 um
nets routed again            (whole layout)      44
cells added, moved, resized  (whole layout)      0, 0, 0
masks changed                --                  Metal1-5, Via1-4
bench, lines, mutants        12 of 12, 100%,     12 of 12, 100%,
                             27 of 30            29 of 30
DRC, LVS                     clean               clean
============================ =================== ===================

Sign-off's bench ran B1's twelve runs on the RTL, the synthesized netlist
and the final netlist (gatesim, 24 of 24). The team's equivalence checker
proved B1's final netlist equal to B1's RTL in 25 s and found the
difference against revision B's RTL in 81 s (``make doppler-b1-equiv`` and
``make doppler-b1-equiv-bad``, timed after the run on the same layout).
