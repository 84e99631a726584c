Run r22: revision B with room held in the bank channels
========================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on commit 0581e57: the
flow of run r18 with the room of run r21 (16% of bank channel 1's inner
rows and 10% of bank channel 0's held by fixed filler cells through
placement). The stages up to the clock trees gave what the 16% / 10% trial
of run r21 gave, to the last digit. Detailed routing took about three
minutes, against some twenty in run r18, and the ECO's router ended with
no violation. The whole make took 39 minutes, of which sign-off's DRC
check took 29. The verdict::

    SIGNOFF FAIL correlator_doppler (not signed off): 27 passed; failed: slack, clocks;
                 open: electrical
    slack       fail pending/*: nothing fails under the pending row correlator_doppler:slack
    clocks      fail pending/*: nothing fails under the pending row correlator_doppler:clocks
    electrical  slew/func/slow_1p08V_125C 1 pins over; worst
                u_accumulator.u_set0_bank1.u_macro/A_DIN[47] 0.6122 ns (at most 0.5952)

Setup and the clock slew were met; the slack and clocks checks failed only
on their pending rows, which name misses that no longer exist. DRC, LVS,
routing, IR, the frozen check and the rest passed, and so did the scan
shift simulation (6,947 flip-flops), the four-state simulation and the
TopMetal2 check. The block figures failed on the final utilization of
63.87% (bound 62%).

================================= ============ ============
Figure                            r18          r22
================================= ============ ============
first extraction, setup           -0.273 ns    -0.133 ns
first extraction, hold (fast)     -0.099 ns    -0.038 ns
hold buffers the ECO added        1,063        615
setup slack, sign-off             -0.342 ns    +0.048 ns
hold slack, sign-off              +0.026 ns    +0.033 ns
worst clock slew at a register    427 ps       62 ps
register clock pins over 150 ps   23           0
memory inputs over the slew limit 5            1
mean clock arrival, slow (clk)    4.10 ns      2.86 ns
wire length                       4.41 m       3.94 m
static drop, worst rail           0.38%        0.29%
power, workload                   37.6 mW      37.2 mW
cell area, final                  856,157 um2  861,405 um2
final utilization                 63.48%       63.87%
================================= ============ ============

The one memory input over its limit had been at 0.399 ns before the ECO.
In a session on the ECO's steps, its driver (``_33260_``, a 2-input NAND)
stayed where it was through setup and hold repair; ``repair_design`` then
upsized it, placed it 190 um away in bank channel 1 and reported that the
slew limit at its load was still not met. The layout tool's
repairs also cure nets into memories that neighbours could slow, and this
was such a cure, as its log said. That led to trial r23.
