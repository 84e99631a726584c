Run r54: the setup-margin pass in both ECO stages, all three levels
===================================================================

``make signoff SIGNOFF_RECORD=--record`` on commit 634cb59, from an empty
build folder on a new machine: synthesis, both revisions from the
floorplan to GDS with their ECO stages, revision B1 by its ECO stage on
the new revision B's final database, the whole sign-off of each, the own
checks and the proof of each final netlist. It took 100 minutes::

    SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off: base exit 0, revision B exit 0, revision B1 exit 0

The change against runs r51, r48 and r49 is the pass of
``flow/setup_margin.tcl`` at the end of each ECO's setup repair
(specification, *Power*, *Setup margin*), the clock nets in each ECO's
list of nets to route again, and the goals on setup slack (at least
0.10 ns) and hold slack (at least 0.03 ns) in the three sign-off
configurations. The goals passed in each: 7 of 7 in the base and in
revision B, 12 of 12 in B1.

The pass, from the ECO logs (``build/layout/logs/8_eco.log`` and revision
B's)::

    setup margin: clkbuf_3_0_0__00958_ sg13g2_buf_8 -> sg13g2_buf_4, u_inverse_fft.read_capture1[55]$_DFF_P_/D 0.119 -> 0.242 ns
    setup margin: 8 cells resized, worst setup slack 0.161 ns, 0 endpoints under 0.16 ns
    ...
    setup margin: rebuffer38872 sg13g2_inv_1 -> sg13g2_inv_4, u_accumulator.u_set1_bank0.u_macro/A_DIN[26] -0.038 -> 0.840 ns
    setup margin: 20 cells resized, worst setup slack 0.095 ns, 1 endpoints under 0.16 ns
    setup margin: short u_accumulator.u_memory_clock_gate.u_cell/GATE 0.095 ns

In the base all eight changes are clock buffers ahead of the inverse
engine's, the reflected engine's and the accumulator's read captures. In
revision B 19 are clock buffers and one is the inverter in front of the
accumulator's write data.

============================ ============ ============ ============ ============ ============
Figure                       Base r51     Base r54     Rev. B r48   Rev. B r54   B1 r54
============================ ============ ============ ============ ============ ============
setup slack, slow            +0.022 ns    +0.147 ns    +0.026 ns    +0.186 ns    +0.186 ns
hold slack, worst corner     +0.037 ns    +0.032 ns    +0.037 ns    +0.047 ns    +0.047 ns
clock slew at registers      70 ps        70 ps        72 ps        71 ps        71 ps
power, workload              24.489 mW    24.484 mW    24.501 mW    24.481 mW    24.482 mW
clock tree                   5.75         5.75         5.31         5.29         5.29
flip-flops and gates         10.33        10.33        10.59        10.59        10.59
other logic                  4.70         4.70         4.89         4.89         4.89
SRAMs                        3.71         3.71         3.71         3.71         3.71
static drop, worst rail      0.24%        0.24%        0.28%        0.28%        0.28%
cell area (um2)              795,694      795,763      827,954      827,967      827,967
wire length (mm)             3,733.1      3,734.7      3,934.8      3,935.3      3,939.0
final utilization            59.00%       59.00%       61.39%       61.39%       61.39%
============================ ============ ============ ============ ============ ============

Hold in the base is now that of the fast corner in shift mode
(+0.032 ns), 2 ps over the margin; the pass keeps hold at 0.05 ns or at
the worst before it on the ECO's view, and the ECO's hold repair works to
its own margin after it. B1's ECO took the
same 12 spares as in run r49 and routed the same 35 nets; sign-off counts
41 nets routed again (goal at most 51), cells added, removed, moved and
resized 0, 0, 0, 0, and Metal1 to Metal5 and Via1 to Via4 changed. B1's
power is revision B's plus 0.001 mW.

Every own check passed: scan shift through 8 chains, four-state reset,
TopMetal2, block figures at 59.00%, 61.39% and 61.39%, pin order, and the
team's equivalence checker proved each final netlist equal to its RTL.
``runs/signoff.csv`` was renewed by the record option (commit 755bed2).
The base's final layout and revision B's are pictured in ``doc/images``,
and ``make views`` wrote the hand-off views of all three and read them
back.
