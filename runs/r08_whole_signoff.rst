Run r08: the whole sign-off from a clean rebuild
================================================

``make signoff`` rebuilt the layout from the synthesized netlist (35,331
cells), ran a first extraction and antenna check, the ECO stage with its
useful skew (run r07), the GDS, and the whole sign-off. The figures of
``runs/signoff.csv`` were renewed beforehand by a run of the timing,
placement, routing, power, size, constraint and bench checks with
``--record`` on the same layout.

Verdict of the whole run::

    PASS  lock design size placement grid bench structure antenna crossings coverage equiv
          parasitics electrical macros corners slack clocks exceptions constrained sdc gatesim
          power ir routing lvs mutants drc goals record
    FAIL  rtl  558 of 6246 registers' next states differ from the RTL: u_accumulator.stored_q[0] ...
    SIGNOFF FAIL correlator (not signed off): 29 passed; failed: rtl

At the time the registers that differ were read as the carry-save rows of
the hand-written multipliers, re-encoded by synthesis, and whole units were
listed under ``[[retimed]]``, with which ``signoff run --only rtl`` passed on
the same layout. That diagnosis was wrong, and the claim that the flow's
equivalence check proved those units was not true: that proof had ended
undecided. Run r09 found the cause in the names synthesis gave to the bits
of unpacked arrays, and removed the retimed entry.

=========================== =============================
Figure                      Value
=========================== =============================
setup slack, slow corner    +0.015 ns
hold slack, worst corner    +0.026 ns
power, workload             35.9 mW
die, core                   2,256.66 x 1,504.44 um, 2,236.32 x 1,481.76 um
cell area, final            782,759 um2
utilization, final layout   58.04% (clock trees and repair buffers counted)
clk insertion, skew         1.87 to 2.85 ns, 0.97 ns with the useful skew
ring_clk insertion, skew    0.81 to 1.02 ns, 0.20 ns
wire length                 3.25 m
=========================== =============================

The project's own checks of the final netlist and GDS passed: the scan shift
through all eight chains (6,433 flip-flops), the four-state reset
simulation (509 checks, no unknown control output), no TopMetal2 in the GDS,
and the block figures above.
