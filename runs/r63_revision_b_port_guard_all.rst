Run r63: revision B with the port guard against the clock's mean
================================================================

``make signoff-doppler`` on commit adf297a: run r62 with the clock power
pass's port guard measured as sign-off measures it, against the mean
arrival at all of the clock's registers (bound 0.40 ns in the
place-and-route tool's timing). The layout before the ECO is run r60's.

The first round weakened 581 buffers (1,250 trials) and left the port
registers at most 0.392 ns from the mean (0.351 ns before it). The second
round found 14 endpoints with hold violations on sign-off's extraction and
inserted 322 hold buffers (1,558 to 1,880 hold cells), and routed 629 nets
again::

    before: slow setup_wns 0.186 hold_wns 0.090   fast hold_wns 0.014
    after:  slow setup_wns 0.186 hold_wns 0.107   fast hold_wns 0.042

Sign-off passed every check but the record, whose power figure is still
release 1.3's, and the own checks and the proof of the final netlist
(``make doppler-equiv-final``) passed::

    FAIL  record       16 of 17 items passed
            fail power_mw: 45.784, recorded as 24.481 (within 0.49)
    SIGNOFF FAIL correlator_doppler (not signed off): 30 passed; failed: record
    PASS block figures: utilization 61.22%

============================ ============ ============ ============
Figure                       r57 (1.3)    r62          r63
============================ ============ ============ ============
power_mw                     46.423       45.695       45.784
clock                        5.291        --           4.752
buffers weakened             --           691          581
port registers from mean     --           0.541 ns     0.383 ns
setup slack, slow            +0.186 (r54) +0.129 (ECO) +0.187 ns
hold slack                   +0.047 (r54) +0.041 (ECO) +0.034 ns
clock slew at registers      71 ps (r54)  --           76 ps
static drop, VDD             0.2784%      --           0.2782%
final utilization            61.39% (r54) --           61.22%
============================ ============ ============ ============

Revision B comes out at 45.78 mW, 11.0% below release 1.2's 51.47 mW on
this basis, inside its goal of 46.3 mW and short of the 12% aim
(45.29 mW). The guard cost 0.09 mW against run r62.
