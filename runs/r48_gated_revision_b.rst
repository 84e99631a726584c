Run r48: the gated revision B with its chains ordered by clock gate
===================================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on commit ad9d2df, beside
run r47. The ECO added 537 hold buffers. The verdict::

    SIGNOFF PASS correlator_doppler: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against the base passed, the own checks passed (scan
shift through 8 chains of 6,953 flip-flops, four-state reset, TopMetal2,
block figures at 61.39% against the bound of 62%), and the team's
equivalence checker proved the final netlist equal to revision B's RTL
(``make doppler-equiv-final``).

============================== ============== ==============
Figure                         r35 (1.2)      r48
============================== ============== ==============
power, sign-off                36.419 mW      24.501 mW
clock tree                     6.613 mW       5.310 mW
flip-flops and gates           14.162 mW      10.589 mW
other logic                    4.909 mW       4.889 mW
SRAMs, sign-off's estimate     10.735 mW      3.713 mW
setup slack, slow              +0.118 ns      +0.026 ns
hold slack                     +0.047 ns      +0.037 ns
clock slew at registers        61 ps          72 ps
static drop                    0.28%          0.28%
cell area                      832,746 um2    827,954 um2
wire                           3,698,193 um   3,934,829 um
============================== ============== ==============

Setup kept only +0.026 ns, below the margin of 0.1 ns. The worst path
runs from the accumulator's ``active_set`` through a weakly buffered net
(an ``inv_1`` driving 178 fF with a 1.1 ns slew) and three hold delay
cells (1.5 ns) into ``u_set1_bank0``'s ``A_DIN[26]``. The ECO's setup
repair, aimed at 0.1 ns, stopped with this endpoint at -0.038 ns on its
own timing, where further steps gained less than they cost. The reflected
engine's reads into its captures follow at +0.05 to +0.08 ns. Revision B
is not laid out again in this release; the miss stands open with its
figure (README).
