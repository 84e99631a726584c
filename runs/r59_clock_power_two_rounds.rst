Run r59: the clock power pass and the second ECO round, base
============================================================

``make signoff-base`` on commit e94ed60 (the SRAM parts with the 0.5%
margin of commit ddb445d): the base's ECO stage in two rounds (the clock
power pass in the first, ``flow/touch_up.tcl`` on sign-off's extraction of
the first round's DEF in the second), the whole sign-off, the own checks
and the proof of the final netlist. The layout before the ECO is run r58's.

The first round was run r58's (941 buffers weaker, 2,646 nets routed
again). In the second round the hold repair found 25 endpoints in
violation on sign-off's extraction and inserted 943 hold buffers, and the
load repair found 261 capacitance violations, 256 of them the accumulator
macros' read data pins, which it cannot mend (the *Team tools* notes give
the messages). From the round's own lines and slack reports::

    setup margin: 0 cells resized, worst setup slack 0.157 ns, 0 endpoints under 0.12 ns
    touch up: 1596 nets routed again
    before: fast setup_wns 2.616 hold_wns -0.009   slow setup_wns 0.157 hold_wns 0.013
    after:  fast setup_wns 2.616 hold_wns 0.050    slow setup_wns 0.157 hold_wns 0.197

Sign-off's electrical check passed. Sign-off passed every check but the
record, whose power figure is still release 1.3's, and the own checks and
the proof of the final netlist (``make equiv-final``) passed::

    FAIL  record       16 of 17 items passed
            fail power_mw: 45.361, recorded as 24.484 (within 0.49)
    SIGNOFF FAIL correlator (not signed off): 29 passed; failed: record
    PASS scan shift simulation: 8 chains, 6439 flip-flops
    PASS four-state simulation: 509 checks, 0 with an unknown control output

============================ ============ ============
Figure                       r57 (1.3)    r59
============================ ============ ============
power_mw                     46.427       45.361
clock                        5.746        4.653
sequential                   10.330       10.309
combinational                4.696        4.744
macro                        25.655       25.655
clock tree buffers           5.580        4.519
buf_16, buf_8, buf_4, buf_2  84, 287,     7, 72,
                             869, 1,196   298, 2,059
hold cells                   1,917        2,860
setup slack, slow            +0.147 (r54) +0.166 ns
hold slack                   +0.032 (r54) +0.050 ns
clock slew at registers      70 ps (r54)  81 ps
port registers from mean     --           0.358 ns
cell area (um2)              795,763      793,909
static drop, VDD             0.2435%      0.2418%
feed points, mean and most   0.516, 1.553 0.504, 1.488 mA
============================ ============ ============

Both power figures take the SRAMs at the count plus 0.5%. The margin is
0.1% from commit c443883 on (``scripts/sram_macro_power.py``), which puts
the base at 45.26 mW, 10.4% below release 1.2's 50.53 mW: the goal of 45.4
mW is met with 0.14 mW to spare, and the aim of 12% (44.47 mW) is missed.
Hold rose from +0.032 ns, 2 ps over its margin in run r54, to +0.050 ns,
because the second round repairs every endpoint under 0.04 ns on
sign-off's extraction. Its 943 hold cells cost 0.043 mW.
