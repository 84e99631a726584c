Run r02: first placement on the designed floorplan
==================================================

The width-12 netlist of run r01 (37,322 cells) was placed on the floorplan
of the plan: engine macros turned in two stacks per engine facing their
butterfly channel, accumulator and power macros in the center column.
Everything then ran through global route with ideal clocks.

============================== =====================================
Figure                         Value
============================== =====================================
die                            2,239.65 x 1,493.10 um (3:2)
core                           2,219.04 x 1,470.42 um, 389 rows
cell area, scan flops counted  658,315 um2
utilization, placed            50.72%
utilization after repair       54.59% (2,834 buffers, 3,740 ties)
scan chains                    7 of 764 to 765 on clk, 392 on ring_clk
global-route overflow          316 tracks on 251 gcell edges
WNS / TNS at global route      -1.82 / -23.8 ns
============================== =====================================

Two earlier attempts with one free strip east of the center column jammed
the register channels at their single exit (about 13,900 tracks of
overflow). Strips on both sides of the center column, register channels
sized for 420 crossing wires instead of 280, and power macros mirrored to
face the north strip brought the overflow down to 316 tracks, all at the
east mouths of the center column's logic and register channels.

Before repair the worst slack was -53 ns on the unbuffered reset net of
5,700 flip-flops. After repair_design the worst path is the forward
butterfly: the operand swap select fans out over the operand word and feeds
the complex multiply in one cycle (-2.58 ns at placement, arrival 10.29 ns
against 7.71 ns required). The swap moves into the transport stage in the
next revision of the RTL.

Not yet run: clock tree, timing repair, detailed routing. The overflow is
not zero, so this floorplan does not yet meet the plan's condition for RTL
freeze.
