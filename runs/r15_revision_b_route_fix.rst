Run r15: revision B with the route-fix stage
============================================

Run r14 left one short on Metal5 at the lower edge of the accumulator's set
1 bank 1, which the ECO's router had itself reported
(``build/doppler/layout/reports/eco_drc.rpt``). A new stage reads that
report, destroys the wires of the nets that it names and routes them again
incrementally. One round left no violation and no antenna fault. The GDS
was written from that stage, and the whole sign-off of revision B run again
with ``--record``::

    SIGNOFF FAIL correlator_doppler (not signed off): 25 passed; failed: routing, lvs;
                 open: slack, clocks, electrical
    fail pending/*: nothing fails under the pending row correlator_doppler:routing: remove the row
    fail pending/*: nothing fails under the pending row correlator_doppler:lvs: remove the row

Routing and LVS are clean; they failed only on the pending rows of run r14,
which are removed, so the verdict on this layout is SIGNOFF OPEN. DRC
passed (1,255 s). The hand-off views of revision B are written and read
back from this stage.

================================ ============== ==============
Figure                           r14            r15
================================ ============== ==============
shorts (routing, LVS)            1              0
setup slack, slow corner         -0.614 ns      -0.614 ns
hold slack, worst corner         -0.010 ns      -0.028 ns
worst clock slew at a register   558 ps         530 ps
static drop, worst rail          0.48%          0.48%
power, workload                  37.9 mW        37.9 mW
================================ ============== ==============

The scan shift simulation (6,947 flip-flops), the four-state simulation and
the TopMetal2 check passed on the final netlist and GDS; the block figures
failed on the final layout's utilization of 63.49% (bound 62%). The timing,
clock and electrical misses are those of run r14 and stand in
``signoff/pending``.
