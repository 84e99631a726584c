Run r30: revision B's ECO with a load margin
============================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on run r29's routed
database, with the ECO's electrical repair keeping 10% of each load limit in
hand (``repair_design -slew_margin 10 -cap_margin 10``). The ECO put a
``sg13g2_buf_2`` where run r29 had a ``sg13g2_buf_1`` on the read capture's
net between the bank channels. The make took 25 minutes. The verdict::

    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against the base's final layout of run r29 passed
(ports, pins, pin order, outline). The record check does not apply in a run
that writes the record. The own checks::

    PASS scan shift simulation: 8 chains, 6947 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output
    PASS TopMetal2 check: no TopMetal2 shapes in correlator
    FAIL block figures: utilization 62.61% outside 50% to 62%

The final layout holds 844,333 um2 of cells against 832,869 um2 in run r26:
5,331 um2 of spares, and 6,100 um2 more of repairs. Against run r26's
layout the clock-tree stage's repairs added 5,560 um2 more (the global-route
stage ended 0.87 ns further from timing, -3.10 against -2.23 ns on
estimates), and the ECO added 545 hold buffers. Without the spares the
figure would still be 62.21%. Run r31 looks for the area.

==================================== ============================
Figure                               r30
==================================== ============================
setup slack, slow corner             +0.252 ns
hold slack, fast corner              +0.033 ns
worst register clock slew (typ)      62 ps
mean clock arrival, clk              2.68 ns slow, 1.17 ns fast
static drop, worst rail              0.37%
power, workload                      37.64 mW
cell area, final                     844,333 um2
final utilization, with spares       62.61% (bound 62%)
final utilization, without spares    62.21%
decap cells                          1,807 decap_8, 1,574 decap_4
wire length                          3.76 m
DRC, LVS                             clean
==================================== ============================
