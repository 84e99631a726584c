Run r12: SIGNOFF PASS of the base revision
==========================================

Revision B's first layouts put some of the accumulator's read captures in
the wrong bank channel (``read_capture[0][31]`` 430 um from its macro,
-1.78 ns after the tree). Nothing in the flow held these registers at their
macros, and the base had been placed right by chance. The placement stage
now puts every flip-flop that a macro output reaches, directly or through
at most two gates, in the first free site outside the halo at that pin,
and holds it there: 640 registers (the engines' and the accumulator's
captures, the inverse engine's set-selected captures and the power
memory's).

``make signoff-base SIGNOFF_RECORD=--record`` then rebuilt the base from
the synthesized netlist and ran the whole sign-off (27 minutes)::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS scan shift simulation: 8 chains, 6433 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output
    PASS TopMetal2 check: no TopMetal2 shapes in correlator
    PASS block figures: utilization 58.64%

=============================== ============== ==============
Figure                          r08            r12
=============================== ============== ==============
setup slack, slow corner        +0.015 ns      +0.118 ns
hold slack, worst corner        +0.026 ns      +0.033 ns
static drop, worst rail         not recorded   0.20% (2.37 mV)
power, workload                 35.9 mW        36.3 mW
synthesized cells               35,331         35,649
utilization, placed netlist     51.05%         51.10%
utilization, final layout       58.04%         58.64%
cell area, final                782,759 um2    790,824 um2
clk insertion, skew             up to 2.85 ns  up to 3.62 ns, 0.61 ns
=============================== ============== ==============

``signoff run --release`` on the same layout then gave ``SIGNOFF PASS
correlator: 30 passed`` (14 minutes), with the record check comparing the
figures just written.

The drop is computed with feed points where the chip's TopMetal2 straps
cross the block's TopMetal1 straps at a 300 um pitch. The clock skew
figure counts the deliberate offsets of the delayed capture registers.
