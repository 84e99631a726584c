Run r80: release 1.6 with revision B's tree kept, all three levels
==================================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
db2d741 with no build folder: the mended RTL of run r74, the ECO's second
round repairing hold to 0.04 ns in revision B (commit b314a74), and
revision B keeping the clock tree of its global-route stage (commit
db2d741). It built all three levels from synthesis to GDS, revision B1
by its ECO stage on the new revision B, and ran the whole sign-off of
each, the own checks, the proof of each final netlist, the SRAM groups,
the coupling goals and routed clock spacing, and the overflow of every
global route. It took 157 minutes, beside runs r81 and r82::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL correlator_doppler (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF FAIL correlator_doppler_b1 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
    sign-off: base exit 0, revision B exit 2, revision B1 exit 2, SRAM groups exit 0, coupling exit 0, overflow exit 0

The base is the same layout as run r74's, to the byte in its DEF. Revision
B and B1 failed their goals check on pending rows: the clone's
``signoff/pending`` still held the rows of revision B's and B1's power
and B1's setup goals, which they now meet, and the sign-off command fails
a row under which nothing fails. B1's bound on nets routed again is
missed, on a row that keeps it open::

    FAIL  goals        7 of 8 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row correlator_doppler:goals:power_mw: remove the row
    FAIL  goals        11 of 14 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row correlator_doppler_b1:goals:power_mw: remove the row
            fail pending/setup_slack_ns: nothing fails under the pending row correlator_doppler_b1:goals:setup_slack_ns: remove the row
            fail nets_rerouted: 87 (at most 80) [open: ...]

Commit 8d27435 takes the three rows out, and the tree's runs on these
layouts (run r82) give the verdicts with the rows as they now stand.

============================ ============ ============ ============
Figure                       Base         Rev. B       B1
============================ ============ ============ ============
power_mw (SRAMs complete)    45.874       45.838       45.839
clock                        4.341        4.079        4.080
sequential                   10.274       10.668       10.668
combinational                4.937        4.769        4.769
macro (SRAM group)           26.322       26.321       26.321
setup slack, slow            +0.279 ns    +0.156 ns    +0.134 ns
hold slack                   +0.057 ns    +0.055 ns    +0.055 ns
clock slew at registers      74 ps        74 ps        74 ps
port registers from mean     0.325 ns     0.384 ns     0.384 ns
mean clk arrival, slow       4.516 ns     3.132 ns     3.133 ns
mean clk arrival, fast       1.696 ns     1.220 ns     1.220 ns
static drop, worst rail      0.237% VDD   0.226% VDD   0.226% VDD
placed utilization           50.92%       55.35%       B's
final utilization            58.34%       60.78%       60.78%
synthesized cells            34,592       38,002       37,927
wire length                  3.81 m       3.86 m       3.87 m
lines, branches covered      100%, 96.6%  100%, 96.8%  100%, 96.8%
mutants caught (all,         29 of 30,    27 of 30,    29 of 30,
control)                     19 of 20     19 of 20     19 of 20
============================ ============ ============ ============

Revision B draws 1.36 mW less than in run r74, 1.19 mW of it in the clock
tree, and repeats run r78 to the figure. Its route stage's global route
ends 183 tracks over the adjusted capacity (326 in run r74) and the first
ECO round's 20. The picture shows its placement's wire demand behind the
trees with the route stage's overflow marked:

.. image:: ../doc/images/congestion_doppler_r80.png
   :width: 440

Coupling against release 1.4 (``make net-coupling-release``, fF and
shares of each class's total); every goal passed at every level:

=========================== ============== ============== ==============
Class                       Base           Rev. B         B1
=========================== ============== ============== ==============
upper clock nets, with the  930, 14.0      860, 11.1      860, 11.1
rule, coupling (1.4)        (2,764.1)      (5,311.9)      (5,316.5)
leaf share (1.4)            0.1387         0.1136         0.1137
                            (0.1642)       (0.2134)       (0.2134)
SRAM buses' share (1.4)     0.1566         0.2228         0.2233
                            (0.1873)       (0.2280)       (0.2280)
clock nets' total (1.4)     34,081         33,273         33,325
                            (37,817)       (39,339)       (39,369)
=========================== ============== ============== ==============

Routed spacing of the upper clock nets (``make clock-spacing``): the
base's 930 nets run 188 um in all beside other wires under 0.42 um,
revision B's 860 nets 148 um and B1's 148 um, none more than 5 um at any
level, so revision B's and B1's spacing rows were taken out with the
goals' rows.

B1 took the same twelve spares as in run r74, extended the clock leaf of
take_events[10] to 220 um (272 um routed) under the clock rule, and
changed no cell: masks Metal1 to Metal5 and Via1 to Via4. Its power is
revision B's +0.001 mW. Its worst path is revision B's NCO phase path,
from the reflected fill index register, at +0.134 ns (revision B +0.156
ns), from whose logic B1 takes the NCO's load. B1's own paths keep 4.53
ns or more of setup and 0.13 ns of hold. Sign-off counts 87 nets routed
again, the change's 35 and 52 neighbours, against the bound of 80 (run
r79 tried the router's options on it).

The SRAM group of each final run (``make sram-macro-power-runs``) came to
1.0010 of the count plus the run's own charge beyond the clock pins for
every type at all three levels. Every proof of a final netlist against its
RTL was EQUIVALENT, and the scan shift, four-state, TopMetal2, figures and
pin-order checks passed at all three levels.
