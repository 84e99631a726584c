Run r34: delay cells in front of scan inputs behind the clock offsets (trial)
=============================================================================

Trials of revision B's ECO on run r33's final database before the ECO, with
run r33's first extraction, through the route-fix stage, the block figures
and ``signoff run --only parasitics,slack,electrical`` on the result, in
``build/doppler-exp8``.

First, the clock pins of the 194 registers behind the clock offsets (the
inverse engine's read captures and the accumulator's sum registers) kept
the memories' hold margin (0.1 ns) during the ECO's hold repair. The repair
ended at +0.032 ns again, with 484 hold buffers, and sign-off still read
-0.026 ns at ``u_inverse_fft.read_capture1[25]/SCD``, a path that the
repair left without any delay cell. The repair's own timing of these paths
does not follow sign-off's here, so a margin does not reach them.

Second, a delay cell (``sg13g2_dlygate4sd2_1``) went in front of each such
register's scan input that another register drove directly: 114 cells.
Sign-off then read one miss, -0.011 ns at ``read_capture1[16]/SCD``, whose
input comes through the hold buffer of run r33. Setup was +0.142 ns and
the final utilization 61.68%.

The ECO now puts a delay cell in front of every scan input of these
registers. Their scan inputs carry no functional data, and in shift mode
they have the whole 40 ns period. Run r35 signs that off.
