Run r61: revision B with both ECO rounds
========================================

``make signoff-doppler`` on commit c443883 (the SRAM parts with the 0.1%
margin), with the clock power pass leaving alone the clock buffers of the
registers that revision B1 joins (commit df23586, in the tree when the ECO
stage started). It was stopped
after routing, once power and the clock checks had been read.

The first round weakened 707 buffers (1,193 trials) and routed 2,623 nets
again, and the second round routed 1,088::

    before: slow setup_wns 0.069 hold_wns 0.043   fast hold_wns -0.003
    after:  slow setup_wns 0.130 hold_wns 0.158   fast hold_wns 0.041

Slack, electrical and the other checks passed, but one port register's
clock came out too early::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.54952 ns (at most 0.5), u_reflected_input.valid$_DFF_PP0_/CLK at 3.419, mean 3.969; 1 of 90 port registers over

The pass had made the clocks of most port registers later, while the
sample valid's clock comes through a chain of buf_2 that it left as it
was, so the mean moved away from it. The same extraction read in the
place-and-route tool's timer put that register 0.43 ns from a mean of its
90 port registers. The pass now keeps that spread within 0.32 ns, or as
it was (commit 400846d), and run r62 repeats revision B with it.

============================ ============ ============
Figure                       r57 (1.3)    r61
============================ ============ ============
power_mw                     46.423       45.647
buffers weakened             --           707
port register from mean      --           0.550 ns
============================ ============ ============

The power figure of r57 takes the SRAMs at the count plus 0.5%, r61's at
the count plus 0.1%.
