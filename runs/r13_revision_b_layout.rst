Run r13: revision B in the base's floorplan
===========================================

Revision B's netlist (39,138 cells, 55.6% utilization as the specification
counts it) was laid out with the base's stage scripts on a floorplan taken
from the base's database (outline, rows, tracks, pins, macros, halos and
blockages compared equal). Its placement has far less room than the base's:
the placer reports a minimum feasible density of 0.805 of the free rows,
against 0.74 for the base, because the strips beside the center column
carry wires and no rows.

The first layout placed some of the accumulator's read captures in the
wrong bank channel (-1.78 ns after the tree), which led to the placement of
every capture register at its macro pin (run r12). The layouts after that
met timing after the tree (+0.014 ns) but left 4,600 to 6,800 tracks of
global-route overflow after the clock tree stage, against 88 for the base.
The tree builder drove the registers in the north strip over the power
memories from leaf buffers in the bank channel under them, 450 um away,
with up to 0.5 ns of clock slew; the repairs then added 104,000 um2 and
filled the bank channels to 97 to 98% of their rows::

    tree of clk: latency 2602.1 to 2920.8 ps, skew 318.7 ps, largest slew at a register 460.2 ps
    slew 0.463154 u_power_detector.pass_row[0][8]$_DFF_P_/CLK at 1063680 1417500,
         driver clkbuf_leaf_93__00917_ sg13g2_buf_8 at 1084800 975240

Each of the following was tried on that layout and judged at the tree stage
or at global route. None changed the tree's leaves over the power memories,
and none is in the flow:

============================================ =============================================
Attempt                                      Result
============================================ =============================================
one clock gate for the NCO's west and east   split in the RTL (kept): the NCO's tree no
registers                                    longer spans the die, slew 460 ps elsewhere
the placer's routability mode                no change at all
placement started from the base's places     new cells scattered, 728,000 tracks overflow
ring node and frame control held at the      slew 501 ps, overflow 186 before the tree
base's places
rows in the strips at 40% density            base and revision worse (27 edges short)
north strip over the memories held at 60%    both revisions worse after the tree
rows held free there until the tree          slew 492 ps
leaf buffers moved to their registers        slew 760 ps, -2.08 ns
repair_clock_tree after the tree             no change
buffer at the far end of long leaf nets      slew 691 ps on other registers
============================================ =============================================

The layout with the split clock gate was then taken through detailed
routing, which cleared the overflow in 30 minutes with no violation left,
and through ``make signoff-doppler``, run r14.
