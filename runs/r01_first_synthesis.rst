Run r01: first synthesis and the choice of FFT_WIDTH
===================================================

The first synthesis of the whole RTL at the slow corner (8.33 ns, wires by
fan-out) was run at the planned FFT_WIDTH of 14 and again at 12, the
narrowest accepted width. Nothing else changed between the two runs.

========================= ============ ============
Figure                    width 14     width 12
========================= ============ ============
cells                     42,600       37,322
registers                 6,073        5,741
standard-cell area (um2)  636,953      574,776
worst slack, estimate     -0.34 ns     -0.24 ns
========================= ============ ============

Both widths exceed the planned 32,000 cells. The forward engines, steering
and cross product scale with the width, so 12 comes nearest the plan and was
chosen. The throughput does not depend on the width, and the bench passes at
12 with frame_cycles 6,144 and inverse_cycles 10,328.

With the hierarchy kept, the width-12 run splits as follows (37,892 cells,
slightly more than flat because no logic moves across module borders):

===================================== ======
Unit                                  Cells
===================================== ======
forward engines with butterflies, x2  9,960
inverse_fft                           8,615
cross_multiplier                      3,886
power_detector                        3,478
steering                              3,461
accumulator                           2,556
ring_node with its crossings          2,207
twiddle_table                         1,307
frame_control with settings_control   1,661
sample_input x2, wrappers and top     about 760
===================================== ======

The worst paths by the synthesis report were single-cycle multiplies in
steering and the cross product, the cut shifter and twiddle products of the
inverse engine, and the power shifter, each about 1.4 ns over. They were
given a second cycle in the next revision of the RTL. The inverse engine,
a quarter of the logic, is the first place to save area.
