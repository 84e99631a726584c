Run r78: revision B with the global-route stage's clock tree kept
=================================================================

Revision B missed its power goal in runs r73, r74 and r77 by 0.32 to
0.34 mW, with a clock group 1.1 mW over release 1.5's. The tree stage's
build behind the repairs (the third of the revision) was the one that
differed (run r75). On the mended RTL it came out deep, with paths of 16
to 22 levels against 7 to 15 in the global-route stage's second build, and
the tree builder then joins far cells in twos to fours::

    [INFO CTS-0018]     Created 2142 clock buffers.
    [INFO CTS-0102]  Path depth 16 - 22
    [INFO CTS-0995] The tree is deep. Paths lose less if cells that lie far apart are joined in twos to fours, so it is built that way.

The frame control unit's gated clock, for example, had one buffer above
its leaves in release 1.5 and 48 in run r74, most of them in chains of
sg13g2_buf_2, and the unit's seven clock gates hung four to nine levels
below its own gate instead of one to three.

That third build was put in when hold repair moved registers away from
their leaf buffers (run r18). Since then setup repair moves no cell and
hold repair holds the registers at their sites (run r43), so the tree of
the global-route stage still serves them. The tree stage now keeps it and
moves back any leaf buffer that hold repair pushed more than 100 um from
its sinks (one in this run). The run took revision B from that stage on,
with the second ECO round's margin of run r77 (commits b314a74 and
db2d741), in a copy of run r74's build folder, and B1 on it. Each level
was timed with ``signoff run --only`` of its parasitics, power and slack,
and revision B also of its clocks, electrical, placement, routing,
antenna and structure checks, all of which passed.

============================================= ============== ==============
Figure (revision B)                           r74            r78
============================================= ============== ==============
clock buffers of the tree stage's last build  2,142          1,841 (kept)
setup at the tree stage (estimate)            -0.165 ns      -0.060 ns
setup at the first ECO round's start          -0.519 ns      +0.033 ns
clock power pass: buffers weaker, trials      624 of 1,074   694 of 1,070
port registers from the mean after the pass   0.397 ns       0.379 ns
clock buffers after the ECO (power report)    2,513          2,200
their power                                   5.11 mW        3.92 mW
hold buffers                                  2,259          1,728
global route before detailed routing          326 tracks     183 tracks
setup slack, slow                             +0.117 ns      +0.156 ns
hold slack                                    +0.057 ns      +0.055 ns
power, SRAMs complete (goal 46.85 mW)         47.19 mW       45.84 mW
port registers' skew (sign-off, bound 0.5)    0.412 ns       0.384 ns
clk mean arrival, slow corner                 3.705 ns       3.132 ns
final utilization (bound 62%)                 61.59%         60.78%
B1: setup slack                               +0.095 ns      +0.134 ns
B1: power                                     47.20 mW       45.84 mW
B1: nets routed again (goal 80)               140            87
============================================= ============== ==============

Revision B now meets its goals. B1 meets its power and setup goals, and
misses its bound on nets routed again by 7. Its router cleared 78
violations of its first pass by moving 52 neighbours, spread over the
change's nets around the ring node in the east part of the die; run r79
tries the router's options on it.
