Run r19: revision B's last stage, first version
===============================================

Run r18 left setup -0.342 ns on 13 endpoints, 5 memory inputs over the
slew limit and 23 register clock pins over 150 ps. The tool's setup repair
took back every step on the extracted wires, and so did trials with its
other settings (no cell-move limit, a lower price, ``-few_cells``, closing
the reachable ends), while ``repair_design`` with 50 to 70% slew margin
bought at most 0.09 ns, for 900 to 2,000 buffers, and broke hold. A stage of its own
was therefore written for the routed database, on the sign-off parasitics
of the route-fix stage. On those parasitics, before its route, it took the
setup slack from -0.343 to +0.015 ns::

    last: 7 read captures delayed, 62 cells resized, 16 buffers added
    last: 4 memory inputs buffered
    last: 8 clock buffers beside register clock pins
    hold repair: 93 hold buffers

The clock buffers beside the slow register clock pins and the buffers at
the memory inputs did harm. One clock buffer drove 291 fF with 0.5 ns of
delay, and the power detector's registers behind it failed hold::

    hold/func/slow_1p08V_125C  -0.3706 ns  u_power_detector.energy_low[7] to u_power_detector.energy[7]
    setup/func/slow_1p08V_125C -0.4108 ns
    A_BIST_BM[28] of u_accumulator.u_set0_bank1  1.098 ns (at most 0.5952)

The sign-off run was stopped after its timing checks, and both parts were
taken out of the stage, which now mends setup and repairs hold only (run
r20). The slow clock pins and the memory inputs stay open.
