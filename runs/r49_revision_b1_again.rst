Run r49: revision B1 made again on release 1.3's revision B
===========================================================

``make signoff-doppler-b1 SIGNOFF_RECORD=--record`` on commit a9d0734, on
revision B's final database of run r48. The ECO stage is release 1.2's,
unchanged: it found every net of the change by logic function in the new
netlist, took 12 spares, and routed the 35 touched nets again in 20 s::

    b1: sg13g2_buf_4 takes spare_east_5_9, 31.3 um from its anchor
    b1: sg13g2_dfrbp_1 takes spare_north_4_11, 78.7 um from its anchor
    b1: CLK from u_ring_node.u_status_crossing.take_events\[9\]$_DFF_P_'s net clknet_leaf_0__00913_ (5 loads)
    b1: 12 spares used, 35 nets routed again

Two settings follow the layout and were changed before the run: the
crossing entry that names take_events[6]'s spare (now spare_north_4_11),
and the bound on nets routed again, 51 from the plan's 35 and the same 16
for the router's neighbours. The change's picture is now framed on the
used spares by query. The verdict::

    SIGNOFF PASS correlator_doppler_b1: 30 passed; not applicable: rebuilt, levels, faults, record

============================ =================== ===================
Figure                       r48 (revision B)    r49 (revision B1)
============================ =================== ===================
setup slack, slow            +0.026 ns           +0.026 ns
hold slack                   +0.0365 ns          +0.0365 ns
clock slew at registers      72 ps               72 ps
static drop, worst rail      0.28%               0.28%
power, workload              24.501 mW           24.503 mW
wire length                  3,934,829 um        3,938,544 um
nets routed again            (whole layout)      41
cells added, moved, resized  (whole layout)      0, 0, 0
masks changed                --                  Metal1-5, Via1-4
bench, lines, mutants        16 of 16, 100%,     16 of 16, 100%,
                             27 of 30            29 of 30
DRC, LVS                     clean               clean
============================ =================== ===================

The frozen check passed 11 of 11 items and the goals 10 of 10. The own
checks passed (scan shift, four-state reset, TopMetal2, block figures at
61.39% with the 12 used spares checked, pin order), the team's
equivalence checker proved B1's final netlist equal to B1's RTL, and
``make doppler-b1-equiv-bad`` found the difference against revision B's
RTL. The new paths keep 4.6 ns of setup in the core domain and 0.12 ns of
hold (``b1_paths.rpt``). The make took 30 minutes.
