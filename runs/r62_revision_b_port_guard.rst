Run r62: revision B with a first port-register guard
====================================================

``make signoff-doppler`` on commit 400846d: run r61 with the clock power
pass held to keep the port registers' clock arrivals within 0.32 ns of
their own mean in the place-and-route tool's timing. It was stopped after
LVS, and revision B1 was made on its final database (``make
signoff-doppler-b1``).

The pass weakened 691 buffers (1,199 trials), and by its own measure the
port registers ended at most 0.317 ns from their mean. Sign-off failed
the same check as in run r61, now at the other sample port::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.5413 ns (at most 0.5), u_direct_input.valid$_DFF_PP0_/CLK at 3.4, mean 3.941; 2 of 90 port registers over

Sign-off's mean is that of all of the clock's registers, from which the
port budgets count, and it reads arrivals with the early derate of 0.95.
The timer of the place-and-route tool, with sign-off's extraction of this
layout, gave ``mean_clock_arrival clk slow`` 3.940 ns (sign-off 3.941)
and 3.569 ns at the valid's clock pin, whose distance from the mean of
all 6,349 registers (4.138 ns), times 0.95, is the 0.540 ns that sign-off
read. The port registers' own mean (4.022 ns) had hidden it. The guard now
measures each port register against the mean of all of its clock's
registers, kept up to date over the trials, with a bound of 0.40 ns
(commit adf297a), and run r63 repeats revision B with it.

============================ ============ ============ ============
Figure                       r57 (1.3)    r61          r62
============================ ============ ============ ============
power_mw                     46.423       45.647       45.695
buffers weakened             --           707          691
port register from mean      --           0.550 ns     0.541 ns
setup, second round's view   --           +0.130 ns    +0.129 ns
hold, second round's view    --           +0.041 ns    +0.041 ns
============================ ============ ============ ============

Every other check that ran passed: slack, electrical, power, ir, routing,
LVS and frozen among them.
