Run r43: the gated base, first layout and sign-off
==================================================

``make signoff-base`` on commit 4efb6c6 (all of the power plan's RTL, P1
to P9, with the release 1.2 flow). Synthesis gave 2,551,689 um2 and no
negative slack on ideal clocks, and the floorplan counted 50.44% (the
specification's figure, scan flip-flops counted). The layout reached the
GDS in seven minutes. The sign-off run was stopped after its power check
(a later run needed its folder), so DRC, LVS and drop were not read.

Workload power fell from 35.48 mW (run r29) to 25.96 mW, the sum of
sign-off's per-instance table. The run failed on timing:

- setup at the slow corner -0.162 ns, on 8 of 13,754 endpoints, on the
  accumulator's sum (``stored_q[35]`` to ``total_re[29]``)
- clock slew at the typical corner 348 ps on 91 register clock pins,
  against 150 ps, the worst at ``u_steering.direct_re_delay[0][111]``
- 13 pins over the slew limit and 15 over the capacitance limit, the worst
  a 3.28 ns slew and 408 fF on ``u_accumulator.sum[35]``

The far clock pins were the cause of the slew. Of each register's
position after the tree, after setup repair and after hold repair (trials
on this run's global route, ``5a`` to ``5d``), only hold repair moved
registers: ``u_accumulator.addend_re[0][50]`` went 580 um from the leaf
buffer that the tree had just built for it, and
``u_steering.direct_re_delay[0][111]`` 430 um. Holding the registers FIRM
through hold repair left one far register (the tree's own), against ten.
With the registers held, the repairs also needed the team tool's options
against cell moves and placing the die again (tools/README.rst):

============================== ============ ============ =============
Tree stage, trial              Setup (ns)   Hold (ns)    Far registers
============================== ============ ============ =============
as run r43                     -0.154       +0.005       10
registers held                 -0.706       -0.860       5
registers held, repair options -0.162       +0.007       1
============================== ============ ============ =============

Two other trials did not help: buffering long clock nets after the tree
took setup to -9.67 ns and hold to -8.57 ns, and evening out the tree left
its slew at 694 ps.
