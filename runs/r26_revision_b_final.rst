Run r26: revision B signed off with shared tie cells
====================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` in the clone of run r25,
on the flow of commit 6c50989 (the clone's branch held the same files;
``flow/``, ``tools/``, the Makefile and the sign-off configuration were
compared with the main tree and are identical). Run r25's layout up to the
routed database stood; the first extraction, the ECO with its setup margin
of 0.1 ns, the route-fix stage, the GDS, the whole sign-off and the own
checks ran. The base's final DEF was copied in for the frozen check. The
make took 35 minutes. The verdict::

    SIGNOFF PASS correlator_doppler: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check did not apply in the clone, whose folder has no locked
limits beside it; in the project's own tree it applies and passed in run
r24 and in the release run on this layout. The own checks::

    PASS scan shift simulation: 8 chains, 6947 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output
    PASS TopMetal2 check: no TopMetal2 shapes in correlator
    PASS block figures: utilization 61.76%

=================================== ============================== ==============================
Figure                              r24                            r26
=================================== ============================== ==============================
setup slack, slow corner            +0.027 ns                      +0.082 ns (``read_capture0[21]``
                                                                   from set 1, bank 0)
hold slack, fast corner             +0.009 ns                      +0.035 ns
worst clock slew at a register      62 ps (typical)                64 ps (typical)
worst memory-input slew, slow       0.521 ns (limit 0.595)         0.539 ns (limit 0.595)
worst load                          299.5 fF (limit 300)           279.4 fF (limit 300)
mean clock arrival, clk             2.87 ns slow, 1.25 ns fast     3.85 ns slow, 1.49 ns fast
mean clock arrival, ring_clk        1.36 ns slow, 0.57 ns fast     1.19 ns slow, 0.49 ns fast
port skew, clk, slow                0.256 ns (limit 0.5)           0.168 ns (limit 0.5)
static drop, worst rail             0.29%                          0.25%
power, workload                     37.2 mW                        36.7 mW
cell area, final                    861,219 um2                    832,869 um2
final utilization                   63.86%                         61.76%
wire length                         3.94 m                         3.72 m
DRC, LVS                            clean                          clean
=================================== ============================== ==============================

Global route before the tree reported 172 tracks over the adjusted
capacity on 159 gcell edges; the detailed router ended with no violation.
