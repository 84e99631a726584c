Run r17: trials on revision B's clock trees and repairs
=======================================================

Each trial took revision B's placed database (run r13's placement, the
same in every trial) through its global-route and clock-tree stages and a
global route, and was judged on the slack there, the overflow, and the
count of clock pins (register pins and clock-buffer inputs) with over
150 ps of slew at the slow corner on placement estimates at the end of the
clock-tree stage. The base, measured the same way on its signed-off
layout, has 35 such pins, the worst at 288 ps.

The first two changes came from the logs of run r16. The clock nets'
non-default rules take double spacing in the mouths of bank channel 1,
where the overflow sits. The repair's report said that it stopped because
further steps cost more area than its price allows, with 14% of
the rows free, so the repair price was raised for revision B. Both went
into the flow (commit 3f66d32).

The slew stayed high, so the placements were compared step by step. The
electrical repair behind the tree moved 133 registers by more than 50 um
(``u_power_detector.energy``, ``u_inverse_fft.write_value`` and others,
towards the memory pins that they drive), and each hold repair moved more
(56 in one). Building the tree again after a repair, where the registers
then stand, moved none, because the old tree's room is freed for the new
one. The clock offsets had to come out before each build, because the
rebuilt tree counted their delay as the sinks' own and balanced it away.

==================================================== ========== ========== ========== ========== ========
Trial                                                tree-stage GR setup   GR hold    overflow   slew
                                                     setup (ns) (ns)       slow (ns)  (tracks)   pins
==================================================== ========== ========== ========== ========== ========
tree before the electrical repair (run r16)          -0.026     -0.633     -0.350     6,021      not read
as r16, no non-default rule on the tree              -0.026     -0.530     -0.246     8,396      not read
as r16, repair price 20                              -0.035     -0.223     -0.326     9,107      not read
both (commit 3f66d32)                                -0.035     -0.078     -0.266     8,416      417
as r16, repair price 30                              -0.059     -0.799     -0.321     9,820      not read
registers and clock cells held after the tree        -0.438     -1.936     -0.187     52,410     52
clock buffers held, far pins moved to near leaves    -4.088     -4.584     -0.030     9,029      221
tree built again after the repair, offsets kept      -0.592     -0.574     -0.051     3,538      130
tree built again, offsets after it                   -1.785     -3.758     -0.218     8,625      225
and repairs without cell moves                       -0.050     -0.138     -0.253     5,241      213
and registers held during the timing repair          -0.193     -1.114     -1.248     3,322      51
tree built a third time behind the repairs (r18)     -0.135     -0.345     -0.116     4,061      103
==================================================== ========== ========== ========== ========== ========

Holding cells in place left the repairs no room: with the registers and
clock cells held, the electrical repair pushed the logic far off and the
wire grew by a third, and with the registers held during timing repair,
hold repair could not place its cells. Moving the far clock pins to other
leaves of their branch cut the slew but left new leaf buffers on long
parent wires. The last row is the flow of run r18. The variation between
rows that differ only in a price (20 against 30) shows that single trials
at global route are a rough guide here.

A fresh clone of commit 3f66d32 ran ``make signoff`` as well. The base
revision gave SIGNOFF PASS (29 passed) and its own checks passed, in 30
minutes. That flow of revision B was superseded, so its part of the run
was stopped during routing.
