Run r24: revision B signed off
==============================

``make signoff-doppler SIGNOFF_RECORD=--record`` on commit da4a559: run
r22's layout up to the routed database (the stages were up to date and not
run again), then the first extraction, the ECO without the layout tool's
cures for crosstalk (trial r23), the route-fix stage, the GDS and the whole
sign-off. The ECO gave what trial r23 gave. The make took 36 minutes. The
verdict::

    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift simulation (8 chains, 6,947 flip-flops), the four-state
simulation (509 checks) and the TopMetal2 check passed. The block figures
failed on the final utilization, 63.86% against the bound of 62% that
``make signoff`` sets for final layouts; the placed netlist is at 55.55%.

=================================== =======================================================
Figure                              r24
=================================== =======================================================
setup slack, slow corner            +0.027 ns, ``u_accumulator.u_set1_bank0`` ``A_DOUT[15]``
                                    to ``u_inverse_fft.read_capture0[15]``
hold slack                          +0.009 ns at the fast corner (scan input of
                                    ``u_accumulator.read_capture[1][39]``), +0.089 ns slow
worst clock slew at a register      62 ps at the typical corner, none over 150 ps
worst memory-input slew, slow       0.521 ns (limit 0.595 ns)
worst load                          299.5 fF (limit 300 fF)
mean clock arrival, clk             2.87 ns slow, 1.25 ns fast
mean clock arrival, ring_clk        1.36 ns slow, 0.57 ns fast
port skew, clk, slow                0.256 ns (limit 0.5 ns)
static drop, worst rail             0.29%
power, workload                     37.2 mW
cell area, final                    861,219 um2, 51,059 cells
wire length                         3.94 m
DRC, LVS                            clean
=================================== =======================================================
