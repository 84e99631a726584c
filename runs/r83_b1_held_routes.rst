Run r83: B1's routing with the other routed nets held
=====================================================

B1's ECO stage run on run r80's revision B (its ``9_fix.odb``), with the
stage's eco_nets file from run r80, four threads each, three trials side
by side. The nets routed again were counted as in run r79: the nets whose
wires differ between revision B's final DEF and B1's, and B1's new nets.
In run r80 the stage routed the change's 35 nets, and the router moved 52
neighbours to clear the 78 violations of its first pass (87 in all).

=============================================== ======= ========== ========= =======
Trial                                           Change  First pass Neighbours Routed
                                                nets    violations moved      again
=============================================== ======= ========== ========= =======
the stage of run r80                            35      78         52        87
A0 of the two muxes that need a constant 1      33      89         64        97
from the sticky bit (no shared tie-high net
routed again)
the same, other routed nets as the router's     33      89         22        55
first nets
the stage of run r80, other routed nets as the  35      78         18        53
router's first nets
=============================================== ======= ========== ========= =======

The second trial shows that taking the two long shared tie-high nets out
of the change does not bring the count down: the router's first pass meets
other neighbours, and it moves more of them. Giving every other routed
signal and clock net (46,597) to the router as first nets, which are
routed first and give way last, has the change's nets take the free
tracks around them instead of pushing neighbours aside: the first pass
has the same 78 violations, none is left after the second, no antenna
violation is found, and each of the change's nets is routed within 15 um
of its run r80 length (the longest, b1_read_value_6, 420 against 406
um). The last trial is the stage as committed in c638ce6; its constants
stay on the shared tie-high nets, as before.
