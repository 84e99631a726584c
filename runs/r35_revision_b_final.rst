Run r35: revision B signed off with spares and decap cells
==========================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` in the project's tree on
the flow of commit 550b753: run r33's layout up to the final database
before the ECO, then the first extraction, the ECO with the delay cells in
front of the 194 scan inputs behind the clock offsets, the route-fix stage,
the GDS, the whole sign-off and the own checks. The make took 26 minutes.
The verdict::

    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: rebuilt, levels, faults, record

The lock and frozen checks passed (ports, pins, pin order and outline of
the base's final layout of run r29). The record check does not apply in a
run that writes the record; this run wrote revision B's rows of
``runs/signoff.csv``. The own checks::

    PASS scan shift simulation: 8 chains, 6947 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output
    PASS TopMetal2 check: no TopMetal2 shapes in correlator
    PASS block figures: utilization 61.75%

Sign-off's rtl check still rests 18 of 24,831 compare points on random
cycles and leaves out 118 memory input pins that the RTL holds unknown in
them. CI's proofs of the synthesized and placed netlists cover them.

=================================== ============================ ============================
Figure                              r26 (release 1.0)            r35
=================================== ============================ ============================
setup slack, slow corner            +0.082 ns                    +0.118 ns
hold slack, fast corner             +0.035 ns                    +0.047 ns
worst register clock slew (typ)     64 ps                        61 ps
mean clock arrival, clk             3.85 ns slow, 1.49 ns fast   2.61 ns slow, 1.05 ns fast
mean clock arrival, ring_clk        1.19 ns slow, 0.49 ns fast   1.34 ns slow, 0.55 ns fast
port skew, clk, slow                0.168 ns                     0.114 ns
static drop, worst rail             0.25%                        0.28%
power, workload                     36.66 mW                     36.42 mW
placed utilization, with spares     55.55% (no spares)           55.94%
placed utilization, without         55.55%                       55.55%
cell area, final                    832,869 um2                  832,746 um2
final utilization, with spares      61.76% (no spares)           61.75%
final utilization, without spares   61.76%                       61.35%
shared tie cells                    1,069                        464 (and the spares' 52)
decap cells                         none                         2,272 decap_8, 1,956 decap_4
wire length                         3.72 m                       3.70 m
DRC, LVS                            clean                        clean
=================================== ============================ ============================
