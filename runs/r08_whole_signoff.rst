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

The registers that differ are the carry-save rows of the hand-written
multipliers (``rotation_carry_q``, ``sum_rows``, ``high_rows``) and the
words next to them, which synthesis encodes otherwise while their sums stay
the same. The equivalence check of the flow proves the synthesized netlist
equal to the RTL, and the equiv check of this run proves the final netlist
equal to the synthesized one. Listing those modules under ``[[retimed]]``
in the sign-off configuration, ``signoff run --only rtl`` on the same layout
passed (7 of 7 items, 18 of 23,419 compare points resting on 20,000 random
cycles). A whole run with that configuration has not been made, so the
block is not signed off.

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
