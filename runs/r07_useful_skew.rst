Run r07: useful skew in the ECO stage
=====================================

Run r06 left ten setup misses at the slow corner, all SRAM reads of the
accumulator into the inverse engine's read captures::

    fail setup/func/slow_1p08V_125C: -0.18515 ns, u_accumulator.u_set0_bank1.u_macro/A_DOUT[19]
         to u_inverse_fft.read_capture1[19]; 10 of 13678 endpoints miss, by 1.138 ns in all

The path report shows the cause. The macro's clock goes through the
accumulator's memory clock gate and arrives at 3.16 ns, the capture
register's at 2.76 ns, so the macro is clocked 0.4 ns late where the plan
wants it 0.5 ns early. With 6.77 ns of clock-to-output and 0.79 ns of wire
and set mux, the read cannot fit. The tree builder ignores latencies set on
pins, and moving the SRAM clock pins up the tree had failed in run r04.

The ECO stage therefore moves the other end. Before its timing repair, it
puts a delay cell (sg13g2_dlygate4sd1_1) and a buffer (sg13g2_buf_4) in
front of the clock pins of the registers that capture those reads, one pair
for each clock net. A first try with the delay cell alone fixed the reads
but left 28 clock pins over the 150 ps slew limit at the typical corner, so
the buffer was added to sharpen the edge. The same treatment was given to
the accumulator's 33-bit sum registers, whose add from the selected word
then read -0.044 ns. The registers that leave these captures had enough
slack for the later edge.

============================== ================= ==================== ==================
Figure (sign-off, slow corner) r06               delay cell only      delay cell, buffer
============================== ================= ==================== ==================
setup WNS                      -0.185 ns         -0.044 ns            +0.015 ns
setup misses                   10                7                    0
hold WNS                       +0.030 ns         +0.028 ns            +0.026 ns
clock slew at typical          pass              28 pins over 150 ps  pass
delayed clock nets             0                 46                   80
============================== ================= ==================== ==================

The database was the r06 route (7_final) with the same parasitics, so the
three columns differ only by the ECO. The whole sign-off was then run again
from a clean rebuild by ``make signoff``.
