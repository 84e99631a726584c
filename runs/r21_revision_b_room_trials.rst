Run r21: room held in the bank channels during revision B's placement
======================================================================

Cause
-----

On run r18's layout the three kinds of miss lie on cells that had moved far
from where placement put them. Between the placed database and the final
one, 342 cells moved 200 um or more, against 57 in the base. Most started in
bank channel 1 and its ends, and went across a memory into an engine
channel or the north strip, in the same row. Three examples from sign-off's
worst paths:

- the direct engine's ``bin_index`` path: its registers stand 35 um apart,
  but four of its gates had moved from x = 732 to 768 um to x = 381 to
  387 um, across the direct engine's bank 1, and the path ran 2,586 um of
  wire;
- the cross multiplier's ``round_re`` path: the register moved 386 um east
  into the reflected engine's channel, and two of its gates with it;
- the slew at ``A_BIST_BM[28]`` of the accumulator's set 0, bank 1: its
  driver, a slew buffer, stood in bank channel 0, 570 um from the pin.

Bank channel 1 held 77.3% of its rows after placement in revision B and
70.9% in the base, and both ended near 86%. The trees, repairs and hold
buffers fill the channel's rows, and legalization then moves whatever finds
no site near by to the nearest free site of the row, beyond the memory.
These figures come from the DEF files of run r18's stages, read by a short
script; the timing paths from a session on run r18's routed database with
sign-off's parasitics, through the layout tool's report of failing paths by
register (its command is named in ``tools/README.rst``).

Before this, the layout tool's own routed repair was tried on run r18's
final database (three rounds of repair, routing and extraction): on its
extraction setup went from -0.155 to -0.152 ns. It was not taken up.

Trials
------

Fixed filler cells were put in the inner rows of the bank channels in
revision B's floorplan, evenly spread over a given share of the rows, left
through placement and taken out before the clock trees. The rows of the read
captures at the memories' pins are left free. A partial placement blockage
was tried first: the layout tool kept a channel under one nearly empty (14%
at a density limit of 62 or 70%), and its check failed on the read captures
under it. A PARTIAL blockage is therefore no way to give a share here.

Each trial ran the revision's stages from the floorplan to the end of the
clock-tree stage with the flow of commit 3062ba1 and the change, and was
judged there on placement estimates at the slow corner: far moves are cells
that moved 200 um or more from the placed database; the clock figure is the
worst slew at a register's clock pin and the count over 200 ps.

================= ========= ========= ========== ========= ========= ===============
Room (channel 1 / channel 1  far moves channel 1  setup     hold      clock pins
channel 0)        placed              tree stage  (ns)      (ns)      worst, > 200 ps
================= ========= ========= ========== ========= ========= ===============
none (run r18)    77.3%     342       85.5%      -0.135    -0.224    635 ps, 32
8% / none         74.0%     161       86.3%      -4.604    -0.260    762 ps, 124
14% / none        69.6%     57        81.2%      -0.083    +0.030    281 ps, 25
14% / 8%          70.1%     129       86.2%      -5.373    -0.042    756 ps, 63
16% / 10%         68.2%     60        84.8%      -0.004    +0.035    93 ps, 0
18% / 10%         66.8%     57        82.7%      -0.053    +0.031    96 ps, 0
18% / 10%, cells
shifted a third   67.9%     61        83.7%      -0.043    +0.030    91 ps, 0
20% / 12%         not read  744       66.1%      -1.787    +0.003    265 ps, 9
================= ========= ========= ========== ========= ========= ===============

The trials that failed did so in one legalization: in the 14% / 8% trial the
legalization behind the first hold repair moved a cell 608 um, and the
steering's phase adder and a reset tree came apart (-5.4 ns). At 20% / 12%
the channel emptied and over 700 cells moved far. The shares of 16% and 10%
went into the flow (commit 0581e57). Holding the registers, clock gates and
clock buffers fixed after the last tree, on the 14% / 8% placement, made it
worse (-13.1 ns), as in run r17.
