Run r29: both revisions with spare cells and decap cells
========================================================

``make signoff-base`` and ``make signoff-doppler`` in the project's tree on
the flow of commit f40b341, with revision B's ECO taking the decap cells out
and back as the base's does (committed later, in commit 550b753) and
without the ECO's load margin of run r30: both revisions from the floorplan
to GDS, with the 26 spare groups placed in the floorplan stage and decap
cells put in before detailed routing. The first attempt stopped in the
routing stage of both revisions: the filler placement, given the decap
cells alone, stops on the first gap narrower than the smallest decap cell
(a gap of three sites at x = 318.24 um, y = 11.34 um; the message is in the
team tools' notes). Gaps of one to three sites now take ``sg13g2_fill_2``
and ``sg13g2_fill_1`` in the same step, and both revisions were run again
from the routing stage (28 and 25 minutes).

Base. ``SIGNOFF FAIL correlator: 29 passed; failed: record``. The only miss
was the record check, whose figures were still those of run r12 (power
35.479 mW against the recorded 36.276 mW). The same layout, signed off
again with ``SIGNOFF_RECORD=--record``, gave ``SIGNOFF PASS correlator: 29
passed`` and renewed the base's rows of ``runs/signoff.csv``. Own checks:
scan shift through 8 chains (6,433 flip-flops), four-state simulation (509
checks, none unknown), no TopMetal2, block figures 58.47%.

Revision B. ``SIGNOFF FAIL correlator_doppler: 29 passed; failed:
electrical, record``. One load was over its limit in both modes at the
slow corner::

    max_cap43522/X                        300.000000  314.992950  -14.992944 (VIOLATED)

The ECO's repair had put a ``sg13g2_buf_1`` on the 1,900 um net from the
read capture ``u_accumulator.read_capture[1][16]`` in bank channel 1 to a
gate in bank channel 0, which routes round the accumulator macros. Run r30
repeats the ECO with 10% of each load limit in hand. The block figures
failed too (62.61% against the bound of 62%): revision B's cells took
6,100 um2 more in repairs than in run r26 on top of the spares' 5,331 um2.

=================================== ===================== =====================
Figure                              base r12 / r29        revision B r26 / r29
=================================== ===================== =====================
setup slack, slow corner            +0.118 / +0.202 ns    +0.082 / +0.250 ns
hold slack, fast corner             +0.033 / +0.031 ns    +0.035 / +0.031 ns
placed utilization, with spares     51.10 / 51.49%        55.55 / 55.94%
placed utilization, without spares  51.10 / 51.10%        55.55 / 55.55%
final utilization, with spares      58.64 / 58.47%        61.76 / 62.61%
worst register clock slew (typ)     67 / 65 ps            64 / not read
static drop, worst rail             0.20 / 0.28%          0.25 / not read
power, workload                     36.28 / 35.48 mW      36.66 / 37.64 mW
cell area, final                    790,824 / 788,482 um2 832,869 / 844,320 um2
wire length                         3.34 / 3.39 m         3.72 / 3.76 m
decap cells, final                  none / 7,515          none / 3,381
DRC, LVS                            clean / clean         clean / clean
=================================== ===================== =====================

The route stage placed 7,985 decap cells in the base and 3,865 in
revision B, and left out 234 and 94 beside the spares. The ECO took 470 and
484 out for its cells and put the rest back, and DRC was clean with them
(rule M1.b included). The placed design of both revisions passed its
checks, with every spare group at its site, and the tree builder ran with
the spare flip-flops marked dont_touch. The spares' tie cells drive 9 and 10
loads, and the layout tool's repairs left their nets as they were.
