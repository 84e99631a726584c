Run r79: B1's routing, options of the router tried
==================================================

B1 routes its 35 nets on revision B's final layout, and the router moves
neighbours to clear the violations of its first pass. The count of nets
routed again was 75 on release 1.5's revision B (run r71), 140 on run
r74's and 87 on run r78's, against the goal of 80. Each trial below ran
B1's stage with one change to its routing, and the nets whose wires
differ from revision B's were counted in the two DEF files (the sign-off
check counts the same way, 140 and 87 for the stage as it stands).

=========================================== ====== ========== ==========
Trial                                       Layout First pass Routed
                                                   violations again
=========================================== ====== ========== ==========
the stage as it stands                      r74    121        140
``-first_nets`` with the change's nets      r74    121        308
the other routed nets set dont_touch        r74    121        140
the stage as it stands                      r78    78         87
vias inside pins on Metal1 and Metal2       r78    90         104
``-no_timing``                              r78    84         93
``-droute_end_iter 0`` (6 left open)        r78    78         94
the 19 signal nets of 100 um or more on     r78    233        176
Metal4 and Metal5 (``set_net_routing``)
the same with the clock leaf (20 nets)      r78    240        179
=========================================== ====== ========== ==========

The router takes no notice of dont_touch on routed nets, and routing the
change's nets first makes the others give way more. The upper layers are
as full around the ring node, and the long nets' vias down to their pins
cross the lower ones. None of the trials brings the count under 80.

The 52 neighbours of run r78 lie along most of the change's nets, around
the ring node in the east part of the die, with at most six beside any
one net (the extended clock leaf), so no single net causes them. The
stage is left as it was, and the goal stays open on its pending row.
