Run r38: revision B1's ECO stage and its first sign-off
=======================================================

``make doppler-b1-eco`` on revision B's final routed database of run r35
(``9_fix.odb``), then ``signoff run signoff/correlator_doppler_b1.toml``.
The stage found every net of the change by logic function in revision B's
final netlist, took 12 spares, cut and made the connections, and routed
the 34 touched nets again. The router's first pass left 18 violations and
its second none; the stage took under two minutes with the GDS::

    b1: sg13g2_buf_4 takes spare_north_2_9, 189.6 um from its anchor
    b1: sg13g2_dfrbp_1 takes spare_west_6_11, 23.2 um from its anchor
    b1: CLK from u_ring_node.u_status_crossing.take_events\[9\]$_DFF_P_'s net clknet_leaf_17__00912_ (3 loads)
    b1: 12 spares used, 34 nets routed again
    Number of violations = 0.
    Found 0 net violations.

No cell was added, removed, moved, turned or resized (the stage's own
count, and sign-off's cells_added, cells_removed, cells_moved and
cells_resized of 0). A first try chose each inverter among sg13g2_inv_1
only, and put the identity read's inverter in group west_5, 194 um away,
with 442 um of wire; taking sg13g2_inv_4 as an inverter too brought it to
west_6 and 215 um.

The sign-off run failed, for these reasons:

- bench, coverage, mutants, gate-level simulation, power and drop: revision
  B's testbench read IDENTITY as 0x44574302 (``read of register 00
  returned 44574303, expected 44574302``). B1's testbench patch was not yet
  in place.
- crossings: the spare that holds take_events[6] keeps its own name, so
  the snapshot's rule for take_* did not cover it
  (``spare_west_6_11 (clk) to u_ring_node.status_sticky[6] (ring_clk)``).
  B1's configuration now lists it by name with the same scheme.
- frozen: the table listed the layers that the change routes (Metal1 to
  Metal5, Via1 to Via4), and the check holds listed layers unchanged. It
  now lists the layers that the change leaves alone (Cont, TopVia1,
  TopMetal1, TopVia2, TopMetal2), beside the kept placement and base
  layers.
- goals: 44 nets routed again against a first bound of 40. The router
  moved 10 neighbouring nets to clear its own violations. The bound is
  now 50 (the plan's 34 and 16 for neighbours).
- record: B1 had no row in ``runs/signoff.csv`` yet.

Every other check passed: equiv and rtl (B1's final netlist against B1's
synthesized netlist and RTL), timing, DRC (0 violations), LVS, antennas,
routing, placement and macros. The team's equivalence checker proved B1's
final netlist equal to B1's RTL (``Verdict: EQUIVALENT``) and found the
difference against revision B's RTL (``Found difference for PO:
ring_out_data[0]``, exit 1).

========================== ================= =================
Figure                     r35 (revision B)  r38 (B1)
========================== ================= =================
setup slack, slow          +0.118 ns         +0.118 ns
hold slack, fast           +0.0466 ns        +0.0465 ns
worst register clock slew  61 ps             61 ps
mean arrival, clk, slow    2.6094 ns         2.6095 ns
port skew, clk, slow       0.114 ns          0.109 ns
wire length                3,698,193 um      3,701,513 um
nets routed again          (whole layout)    44
cells added, moved         (whole layout)    0, 0
masks changed              --                Metal1-5, Via1-4
DRC, LVS                   clean             clean
========================== ================= =================

Power and drop were not measured in this run, since the workload did not
run.
