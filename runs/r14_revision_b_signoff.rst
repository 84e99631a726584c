Run r14: whole sign-off of revision B
=====================================

``make signoff-doppler SIGNOFF_RECORD=--record`` took the layout of run r13
(split clock gate) from the routed database through fill, a first
extraction, the ECO stage, the GDS and the whole sign-off. The ECO's
detailed routing took 25 minutes and two rounds of antenna repair. The
verdict::

    SIGNOFF FAIL correlator_doppler (not signed off): 25 passed;
                 failed: routing, lvs, slack, clocks, electrical
    FAIL  clocks  slew/func/typ_1p20V_25C: 558.09 ps (at most 150), u_steering.direct_im_delay[0][97]/CLK;
                  129 of 6947 pins over
    FAIL  slack   setup/func/slow_1p08V_125C: -0.61447 ns, u_cross_multiplier.shift[4] to
                  u_cross_multiplier.shifted_re[1]; 9 of 14708 endpoints miss
    FAIL  routing shorts: net44172 to net52145 on Metal5 at 762.835 1005.480 um
    FAIL  lvs     shorts: the same nets

Passed: lock, design, size, placement, grid, antenna, structure, bench
(twelve runs), crossings, equiv, rtl, coverage, mutants, gatesim,
parasitics, corners, constrained, exceptions, sdc, macros, frozen (ports,
pins, pin order and outline equal to the base's final layout), power, ir,
drc, goals. The scan shift simulation (6,947 flip-flops), the four-state
reset simulation and the TopMetal2 check passed; the block figures failed
on the final layout's utilization of 63.49% against the bound of 62% that
``make signoff`` sets for final layouts. The pin order equals
``doc/pin_order.rst``.

The clock slew and the setup misses come from the tree of run r13: the
registers in the north strip over the power memories hang on leaf buffers
in the bank channel under them. The short lies at the lower edge of the
accumulator's set 1 bank 1, where the ECO rerouted one of the repaired
nets. The extraction for the hand-off views stops at the same short.

=============================== ============== ==============
Figure                          base (r12)     revision B
=============================== ============== ==============
setup slack, slow corner        +0.118 ns      -0.614 ns
hold slack, worst corner        +0.033 ns      -0.010 ns
worst clock slew at a register  67 ps          558 ps
static drop, worst rail         0.20%          0.48%
power, workload                 36.3 mW        37.9 mW
synthesized cells               35,649         39,072
utilization, placed netlist     51.10%         55.55%
utilization, final layout       58.64%         63.49%
cell area, final                790,824 um2    856,241 um2
wire length                     3.34 m         4.56 m
DRC                             clean          clean
=============================== ============== ==============

Revision B is not signed off. Its misses stand in ``signoff/pending``.
