Run r60: the clock power pass on revision B, one ECO round
==========================================================

``make signoff-doppler`` on commit d7fed8d with the SRAM parts of commit
ddb445d (margin 0.5%): revision B's layout from the floorplan, with the
clock power pass after the first ECO round's hold repair on every clock
buffer, and the whole sign-off. It was stopped after routing, once power
and timing had been read.

The pass weakened 895 buffers after 1,496 trials, with setup at
+0.121 ns and hold at +0.051 ns in the ECO's view. On the final
extraction hold failed by 6 ps, again on a scan path whose capture clock
came out later once its nets were routed again::

    FAIL  slack        34 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.005903 ns (at least 0), u_inverse_fft.result[1][17]$_DFFE_PP_/Q to u_accumulator.read_capture[1][93]$_DFF_P_/SCD

============================ ============ ============
Figure                       r57          r60
============================ ============ ============
power_mw (SRAMs counted)     46.42        45.63
hold, fast corner            +0.047 ns    -0.006 ns
============================ ============ ============

Revision B's tree gave 0.79 mW, against 1.12 mW in the base (run r58): its
buffers are fewer and smaller. The next runs of revision B take the second
ECO round (run r61) and leave alone the clock buffers of the registers
that revision B1's metal change joins, which this run had weakened.
