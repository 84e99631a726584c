Run r10: clock offsets in the tree stage, synthesis for speed
=============================================================

Up to r08 the registers that capture the accumulator's reads for the
inverse engine, and the accumulator's sum registers, got their later clock
from a delay cell and a buffer that the ECO stage put in front of them
after routing. Hold repair before routing never saw those offsets, and a
delay cell varies more than the tree's buffers. We moved the offsets into
the tree stage: after the tree is built, and before the repairs, a chain
of clock buffers goes in front of each leaf net of those registers.

The first try used three buffers for both groups. Sign-off's extraction of
the routed database, before the ECO, read::

    fail setup/func/slow_1p08V_125C: -0.027429 ns, u_accumulator.u_set0_bank1.u_macro/A_DOUT[37]
         to u_inverse_fft.read_capture1[37]; 2 of 13678 endpoints miss

The path report showed the macro's clock at 3.249 ns and the capture
register's at 3.058 ns, so the capture was still 0.19 ns early against a
read of 6.78 ns and 0.81 ns of wire. The read captures now get four buffers
(about 0.45 ns) and the sum registers keep three. With that, the next
layout missed by 0.49 ns on the accumulator's 33-bit sum
(``addend_im[3][1]`` to ``total_im[31]``), whose path was a ripple chain of
40 cells. Synthesis had built it so: its report gave -0.50 ns on that sum
and -1.77 ns on the 32-bit frame counter by ideal clocks, and the layout's
repairs had met the sum in one run and not in the next. Synthesis now
builds for speed, which turns both into fast adders for 0.6% more cell
area (worst path -0.22 ns by ideal clocks).

================================ ============== ============== ==============
Figure (sign-off, slow corner)   r08 before ECO try, 3 buffers r10
================================ ============== ============== ==============
setup slack before the ECO       -0.190 ns      -0.027 ns      +0.245 ns
hold slack before the ECO        +0.059 ns      -0.022 ns      +0.013 ns
setup slack after the ECO        +0.015 ns      -0.006 ns      pass
delayed clock nets               80 (ECO)       80 (tree)      88 (tree)
================================ ============== ============== ==============

After its ECO, r10 passed slack, electrical, clocks and antenna at every
corner (``--only``). The offsets cost no hold margin at sign-off: the worst
hold slack stayed on scan paths (+0.033 ns in r12), and the clock slew at
the delayed registers stayed within the limit (worst clock slew 67 ps in
r12).
