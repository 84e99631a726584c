Run r18: revision B with its trees built again behind the repairs
=================================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on the flow of commit
d028e82: a first tree holds room during the electrical repair, the tree is
built again after it and a third time behind the timing repairs, the clock
offsets come out before each build and go back after it, the repairs move
no cells, and the ECO's detailed routing is capped at ten iterations (run
r17). The ECO's router ended with no violation, so the route-fix stage had
nothing to do. The verdict::

    SIGNOFF OPEN correlator_doppler (not signed off): 27 passed; open: slack, clocks, electrical
    slack       setup/func/slow_1p08V_125C -0.34185 ns, u_cross_multiplier.shift[4] to
                u_cross_multiplier.round_re; 13 of 14708 endpoints miss, by 1.854 ns in all
    clocks      slew/func/typ_1p20V_25C 426.84 ps (at most 150),
                u_accumulator.read_capture[1][24]/CLK; 23 of 6947 pins over
    electrical  slew/func/slow_1p08V_125C 5 pins over; worst
                u_accumulator.u_set0_bank1.u_macro/A_BIST_BM[28] 1.141 ns (at most 0.5952)

Hold passed at every corner. Routing, LVS, DRC, IR, the frozen check and
the rest passed, and so did the scan shift simulation (6,947 flip-flops),
the four-state simulation and the TopMetal2 check. The block figures
failed on the final utilization of 63.48% (bound 62%).

================================= ============ ============
Figure                            r15          r18
================================= ============ ============
global-route setup slack          -0.808 ns    -0.345 ns
global-route hold slack, slow     -0.641 ns    -0.116 ns
first extraction, setup           not read     -0.273 ns
first extraction, hold (slow)     not read     -0.131 ns
setup slack, sign-off             -0.614 ns    -0.342 ns
hold slack, sign-off              -0.028 ns    +0.026 ns
register clock pins over 150 ps   129          23
worst clock slew at a register    530 ps       427 ps
pins over the slew limit, slow    23           5
drivers over the load limit       19           0
static drop, worst rail           0.48%        0.38%
power, workload                   37.9 mW      37.6 mW
cell area, final                  856,241 um2  856,157 um2
================================= ============ ============

The ECO's setup repair changed nothing on the extracted wires (every step
taken back). The paths that miss run through cells far apart,
with single gates of the smallest drive on nets of 80 to 170 fF, and the
read captures of the inverse engine wait for the accumulator's bank 1
across bank channel 1. The memory inputs over the limit are all on the
accumulator's set 0, bank 1, and the slow register clock pins are read
captures at that bank's pins whose leaf buffers stand farther off. These
misses led to the last stage of run r19.

The congestion picture of this layout's global-route stage
(``doc/images/congestion_doppler.png``, drawn by ``flow/picture.tcl``)
shows the overflow at the mouths of both bank channels and in the west
strip beside bank channel 1. Fresh clones of commits d028e82 and 49b3456
(the same flow) ran ``make signoff`` and gave the same figures to the last
digit. ``signoff run
--release`` on this layout failed on slack, clocks and electrical (28
passed).
