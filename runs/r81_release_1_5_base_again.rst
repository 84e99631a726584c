Run r81: release 1.5's base laid out again, for the overflow
=============================================================

The base's global route before detailed routing ended 73 tracks over the
adjusted capacity in release 1.5 (run r71) and 1,088 on the mended RTL
(runs r73, r74 and r80), with the same flow. Release 1.5's clone of run
r75 (commit c246c93) laid its base out again from its floorplan to the
route stage, beside run r80, and repeats run r71's figure. The two
layouts part at global placement:

=============================================== ============= =============
Figure (base)                                   Release 1.5   Mended RTL
                                                (r81)         (r80)
=============================================== ============= =============
global placement's wire, first pass             1.92 m        2.00 m
legalized wire after placement                  2.45 m        2.60 m
clock buffers of the tree                       1,873         1,941
clk insertion, slow corner (tree builder)       2.85-3.07 ns  3.81-4.09 ns
route stage's first global routes, overflow     46,298 tracks 55,348 tracks
Metal2 and Metal3 demand                        206,672       227,250
global route's end, overflow                    73 tracks     1,088 tracks
routed wire                                     3.42 m        3.77 m
=============================================== ============= =============

By region the mended base's overflow sits at the west mouths of both bank
channels (566 tracks) and in the west strip (299), where release 1.5's had
14 and 21. Its placement comes out 6% longer from a netlist with 30 more
cells (7 of them registers, in the settings control), and the route stage
starts 20% further over capacity, which its iterations no longer clear.
The placement's routing estimate stood at 1.0 of its target in the top 5%
of both layouts, so the floorplan leaves little room for such a swing. No
change of the floorplan or placement was tried, and the overflow stays
open on its pending row. Detailed routing is clean from it.
