Run r64: release 1.4, all three levels from a fresh clone
=========================================================

``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit
d13a534 with no build folder: synthesis, both revisions from the
floorplan to GDS with their two-round ECO stages, revision B1 by its ECO
stage on the new revision B's final database, the whole sign-off of each
with the SRAMs at their counted energy, the own checks, the proof of each
final netlist and the SRAM group check of the three final runs. It took
104 minutes, beside other runs on the machine::

    SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS correlator_doppler: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS correlator_doppler_b1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    sign-off: base exit 0, revision B exit 0, revision B1 exit 0, SRAM groups exit 0

The lock check has nothing to compare in a clone outside the project's
tree; the release runs in the tree compare it (run r65). The record check
wrote ``runs/signoff.csv`` instead of comparing it. The base's layout is
run r59's and revision B's run r63's, to the byte (the DEFs compare
equal), and their ECO logs repeat: 941 and 581 buffers weaker, 943 and
322 hold cells in the second round. Revision B1 took the same twelve
spares as in runs r49 and r54 and routed 40 nets again, on Metal1 to
Metal5 and Via1 to Via4.

============================ ============ ============ ============
Figure                       Base         Rev. B       B1
============================ ============ ============ ============
power_mw                     45.259       45.784       45.785
clock                        4.653        4.752        4.753
sequential                   10.309       10.565       10.565
combinational                4.744        4.914        4.914
macro (SRAM group)           25.553       25.553       25.553
below release 1.2            10.4%        11.0%        11.0%
setup slack, slow            +0.166 ns    +0.187 ns    +0.187 ns
hold slack                   +0.050 ns    +0.034 ns    +0.034 ns
clock slew at registers      81 ps        76 ps        76 ps
port registers from mean     0.358 ns     0.383 ns     0.382 ns
mean clk insertion, slow     3.124 ns     3.795 ns     3.795 ns
static drop, worst (VDD)     0.2418%      0.2782%      0.2782%
feed points, mean and most   0.503, 1.488 0.509, 1.672 --
                             mA           mA
cell area (um2)              793,909      825,577      825,577
final utilization            58.87%       61.22%       61.22%
wire (um)                    3,752,477    3,950,144    3,953,843
mutants caught               29 of 30     27 of 30     29 of 30
============================ ============ ============ ============

The SRAM group of each type stood at 1.0010 times the count in all three
runs (``make sram-macro-power-runs``)::

    RM_IHPSG13_1P_512x32_c2_bm_bist     0.4123    0.0292    0.3836    0.4127 1.0010
    RM_IHPSG13_1P_512x64_c2_bm_bist     8.6227    1.3569    7.2744    8.6313 1.0010
    RM_IHPSG13_2P_512x32_c2_bm_bist    16.4925    2.3260   14.1830   16.5090 1.0010
    PASS sram macro power: every type's group between the count and 1% above it

The feed-point currents are from ``scripts/feed_currents.py`` on the
base's run and on run r63, whose revision B layout is this run's.
The rules of ``make views`` then wrote and read back the hand-off views
of all three levels in the same clone, and ``make doppler-b1-pictures`` and
``flow/picture.tcl`` drew the committed pictures from these layouts.
