Run r58: the clock power pass on the base, one ECO round
========================================================

``make signoff-base`` on commit d7fed8d with the SRAM parts of commit
ddb445d (margin 0.5%): the base's layout from the floorplan, with the
clock power pass (``flow/clock_power.tcl``) after the first ECO round's
hold repair, and the whole sign-off. The layout before the ECO came out as
in run r54. The run was stopped during DRC, once power and timing had
been read.

The pass, from the ECO log::

    clock power: 16 x sg13g2_buf_16 -> sg13g2_buf_4
    clock power: 49 x sg13g2_buf_16 -> sg13g2_buf_2
    clock power: 12 x sg13g2_buf_16 -> sg13g2_buf_8
    clock power: 177 x sg13g2_buf_8 -> sg13g2_buf_2
    clock power: 50 x sg13g2_buf_8 -> sg13g2_buf_4
    clock power: 637 x sg13g2_buf_4 -> sg13g2_buf_2
    clock power: 941 buffers weaker after 1404 trials in 13 s, worst setup 0.185 ns, worst hold 0.043 ns
    clock power: endpoints under 0.05 ns of hold 5 before, 1 after
    eco: 2646 nets routed again

Sign-off failed on the routed result::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_accumulator.read_capture[1][80]$_DFF_P_/Q 312.8 fF (at most 300)
    FAIL  slack        34 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.002102 ns (at least 0), u_accumulator.upstream_flags[6]$_DFF_P_/Q to u_inverse_fft.lag_flags[4]$_DFFE_PP0P_/SCD

The ECO had timed that scan path at +0.072 ns on the parasitics that it
read. On the final extraction its capture clock arrived 0.100 ns later
(1.384 against 1.284 ns at the fast corner) and its launch clock 0.024 ns
later. The capture branch holds a chain of buf_2 that the pass had made
from buf_4 and buf_8, and every net of it was routed again, each stage
coming out 0.02 to 0.08 ns slower than on the old wires. An extraction of
the routed database by the place-and-route tool itself gave +0.068 ns on
that path, so only sign-off's extraction shows these misses.

============================ ============ ============
Figure                       r54          r58
============================ ============ ============
power_mw (SRAMs counted)     46.43 (r57)  45.31
clock tree buffers (mW)      5.58         4.37
hold, fast corner            +0.032 ns    -0.002 ns
setup, slow corner           +0.147 ns    not read
============================ ============ ============

The clock tree buffers' power is from ``power/instances.tsv``, by name.
The fix is a second ECO round on sign-off's extraction of the first
round's routed database (``flow/touch_up.tcl``, run r59), and 10% of load
limits in hand in the base's first round, as revision B has had since run
r29.
