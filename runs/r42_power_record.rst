Run r42: where the workload's power goes
========================================

Measurement only, before any change for release 1.3. The inputs are
sign-off's reports of the released layouts: run r29 (base, 35.48 mW) and
run r35 (revision B, 36.42 mW), which run r41 rebuilt byte-identical, with
sign-off's per-instance power table, the workload activity that it was
computed with and the final netlists. ``scripts/power_breakdown.py`` sums
the table by unit (``make power-breakdown POWER_RUN=build/signoff/correlator``,
and ``correlator_doppler`` for revision B).

Registers, macros and clock gates keep their unit's name in the flat
netlist. Every other logic cell goes to the unit of the registers and
macros that it drives, by majority, and every clock buffer is shared among
the units of the clock pins below it. The script stops when the units do
not add up to sign-off's power_mw within 0.01 mW, or when an instance has
no power row. It was seen to stop on a table with one row taken out.

The workload is the bench's (a coherent period of two frames, a dump every
period, both channels at one sample in six cycles), 778 us long. It includes
the setup through the ring and the dumps after the last sample, so a unit
that only works while samples stream is busy for about half of it.

Power groups
------------

============== ============ ============
Group          Base (mW)    Rev. B (mW)
============== ============ ============
clock          6.135        6.613
sequential     13.830       14.162
combinational  4.779        4.909
macro          10.734       10.735
leakage        0.019        0.018
internal       27.713       28.247
switching      7.747        8.155
total          35.479       36.419
============== ============ ============

Sign-off's clock group is the clock tree's buffers, sequential is the
flip-flops and clock gates (almost all of it clock pin power), and the
SRAMs are the macro group. Leakage is counted inside the other groups too.

Units, base (run r29)
---------------------

Tree is the unit's share of the clock tree, and Gates its clock gates.

======================== ========= ======= ========= ========= ========= ======== ========= ======
Unit                     Registers  Reg mW  Logic mW  Gates mW  Macro mW  Tree mW  Total mW  Share
======================== ========= ======= ========= ========= ========= ======== ========= ======
u_direct_engine                817   2.991     1.098     0.005     4.671    1.024     9.788  27.6%
u_reflected_engine             740   2.763     1.313     0.005     4.678    0.952     9.711  27.4%
u_inverse_fft                  828   2.711     1.313     0.004     0.000    1.124     5.153  14.5%
u_frame_control                396   1.905     0.050     0.007     0.000    0.975     2.936   8.3%
u_accumulator                  774   0.613     0.398     0.007     1.356    0.253     2.627   7.4%
u_twiddle_table                176   0.652     0.100     0.005     0.000    0.467     1.224   3.5%
u_steering                     781   0.605     0.171     0.002     0.000    0.190     0.968   2.7%
u_power_detector               735   0.533     0.082     0.002     0.029    0.257     0.904   2.5%
u_ring_node                    625   0.424     0.012     0.005     0.000    0.407     0.848   2.4%
u_cross_multiplier             507   0.388     0.179     0.002     0.000    0.147     0.717   2.0%
u_reflected_input               25   0.116     0.031     0.000     0.000    0.144     0.291   0.8%
u_direct_input                  25   0.115     0.015     0.000     0.000    0.120     0.250   0.7%
u_core_reset                     2   0.011     0.000     0.000     0.000    0.026     0.037   0.1%
ports                            0   0.000     0.011     0.000     0.000    0.000     0.011   0.0%
u_ring_reset                     2   0.003     0.000     0.000     0.000    0.005     0.008   0.0%
spares                          52   0.000     0.000     0.000     0.000    0.000     0.000   0.0%
======================== ========= ======= ========= ========= ========= ======== ========= ======

Units, revision B (run r35)
---------------------------

======================== ========= ======= ========= ========= ========= ======== ========= ======
Unit                     Registers  Reg mW  Logic mW  Gates mW  Macro mW  Tree mW  Total mW  Share
======================== ========= ======= ========= ========= ========= ======== ========= ======
u_reflected_engine             740   2.756     1.321     0.005     4.678    1.096     9.856  27.1%
u_direct_engine                817   2.976     1.130     0.005     4.671    1.069     9.850  27.0%
u_inverse_fft                  828   2.753     1.319     0.004     0.000    1.196     5.272  14.5%
u_frame_control                381   1.835     0.038     0.007     0.000    1.060     2.939   8.1%
u_accumulator                  774   0.633     0.443     0.007     1.357    0.269     2.709   7.4%
u_twiddle_table                176   0.645     0.093     0.005     0.000    0.422     1.165   3.2%
u_steering                     781   0.611     0.172     0.002     0.000    0.181     0.967   2.7%
u_power_detector               735   0.537     0.079     0.002     0.029    0.304     0.951   2.6%
u_ring_node                    903   0.460     0.012     0.005     0.000    0.371     0.848   2.3%
u_doppler_nco                  267   0.395     0.063     0.008     0.000    0.250     0.715   2.0%
u_cross_multiplier             507   0.388     0.197     0.002     0.000    0.126     0.713   2.0%
u_reflected_input               17   0.079     0.007     0.000     0.000    0.118     0.204   0.6%
u_direct_input                  17   0.080     0.015     0.000     0.000    0.074     0.169   0.5%
u_core_reset                     2   0.011     0.000     0.000     0.000    0.019     0.030   0.1%
ports                            0   0.000     0.017     0.000     0.000    0.000     0.017   0.0%
u_ring_reset                     2   0.003     0.000     0.000     0.000    0.007     0.010   0.0%
spares                          52   0.000     0.000     0.000     0.000    0.000     0.000   0.0%
======================== ========= ======= ========= ========= ========= ======== ========= ======

Clock gating as it is
---------------------

Each unit has one gate, open while the unit is busy. Open is the share of
the gate's root clock edges that pass, and Q changes/open is the mean share
of open edges at which a register behind the gate takes a new value (a
lower bound of its loads, since a load of an equal value is not seen).
Registers without a gate are the sample port registers, the status
crossing's core side, the synchronizers and the spares. Base:

=================================================== ========= ====== =============
Gate                                                Registers Open   Q changes/open
=================================================== ========= ====== =============
u_inverse_fft.u_clock_gate.u_cell                         828  0.443         0.238
u_direct_engine.u_clock_gate.u_cell                       817  0.523         0.242
u_steering.u_clock_gate.u_cell                            781  0.088         0.363
u_accumulator.u_clock_gate.u_cell                         774  0.088         0.277
u_reflected_engine.u_clock_gate.u_cell                    740  0.523         0.264
u_power_detector.u_clock_gate.u_cell                      735  0.135         0.059
u_cross_multiplier.u_clock_gate.u_cell                    507  0.088         0.370
u_frame_control.u_clock_gate.u_cell                       396  0.961         0.022
u_ring_node.u_ring_gate.u_cell                            317  0.180         0.010
u_twiddle_table.u_clock_gate.u_cell                       176  0.628         0.113
u_ring_node.u_status_crossing.u_snapshot_gate.u_cell       105  0.008         0.001
u_ring_node.u_settings_crossing.u_settings_gate.u_cell        67  0.000         0.112
u_ring_node.u_settings_crossing.u_snapshot_gate.u_cell        67  0.000         0.276
u_accumulator.u_memory_clock_gate.u_cell                    0  0.472         0.000
(no gate)                                                 123
=================================================== ========= ====== =============

In the base 239 of 6,433 registers (3.7%) stand behind a gate other than
their unit's own (the ring node's crossing gates). In revision B it is 427
of 6,947 (6.1%), with the NCO's second gate. Revision B's gates:

=================================================== ========= ====== =============
Gate                                                Registers Open   Q changes/open
=================================================== ========= ====== =============
u_inverse_fft.u_clock_gate.u_cell                         828  0.443         0.238
u_direct_engine.u_clock_gate.u_cell                       817  0.523         0.242
u_steering.u_clock_gate.u_cell                            781  0.088         0.363
u_accumulator.u_clock_gate.u_cell                         774  0.088         0.277
u_reflected_engine.u_clock_gate.u_cell                    740  0.523         0.264
u_power_detector.u_clock_gate.u_cell                      735  0.135         0.059
u_cross_multiplier.u_clock_gate.u_cell                    507  0.088         0.370
u_ring_node.u_ring_gate.u_cell                            463  0.180         0.008
u_frame_control.u_clock_gate.u_cell                       381  0.961         0.021
u_doppler_nco.u_clock_gate.u_cell                         211  0.263         0.039
u_twiddle_table.u_clock_gate.u_cell                       176  0.628         0.113
u_ring_node.u_settings_crossing.u_settings_gate.u_cell       133  0.000         0.064
u_ring_node.u_settings_crossing.u_snapshot_gate.u_cell       133  0.000         0.154
u_ring_node.u_status_crossing.u_snapshot_gate.u_cell       105  0.008         0.001
u_doppler_nco.u_direct_clock_gate.u_cell                   56  0.263         0.142
u_accumulator.u_memory_clock_gate.u_cell                    0  0.472         0.000
(no gate)                                                 107
=================================================== ========= ====== =============

The frame control's gate is open 96% of the workload, while its registers
change at about 2% of the open edges: the settings in force, the frame
token and the status counters change once a frame or less, and the fill
registers once in six cycles. The forward engines (52% open) and the inverse
engine (44%) change about a quarter of their registers at each open edge.
Their butterfly pipelines load at nearly every open edge, while their read
captures, write registers and tokens mostly hold.

Clock tree
----------

The clock tree's buffers, counted from the clock ports to the clock pins
through the gates, with their input capacitance from the typical Liberty.
Base:

==================== ======= ============ ========
Cell                 Count   Input pF     mW
==================== ======= ============ ========
sg13g2_buf_16             54        0.921    0.689
sg13g2_buf_2             607        1.590    1.122
sg13g2_buf_4             919        3.402    2.828
sg13g2_buf_8             282        2.416    1.452
total                   1862        8.328    6.091
==================== ======= ============ ========

They take 6.09 mW, 99% of sign-off's clock group and 17% of the total.
Revision B:

==================== ======= ============ ========
Cell                 Count   Input pF     mW
==================== ======= ============ ========
sg13g2_buf_16             89        1.517    1.054
sg13g2_buf_2            1322        3.463    2.000
sg13g2_buf_4             552        2.044    1.820
sg13g2_buf_8             282        2.416    1.687
total                   2245        9.439    6.561
==================== ======= ============ ========

Revision B's buffers take 6.56 mW (18% of its total).

Register groups
---------------

The 40 register groups of the base with the most power (``--groups 40``). A
group is a register's name without its bit indices, and Loads/open is the
share of open edges at which its bits take a new value. The first clock pin
of each group costs about 5 uW a bit at full rate, and the tree about 2.5 uW
more (the unit's tree share over its clocked registers, 2.4 to 2.8 uW in
the engines, the frame control and the steering unit).

=================================================== ==== ======= ====== ===========
Group                                               Bits mW      Open   Loads/open
=================================================== ==== ======= ====== ===========
u_direct_engine.capture_q[][]                         96   0.372  0.523       0.209
u_reflected_engine.capture_q[][]                      96   0.371  0.523       0.208
u_reflected_engine.write_word_q[][]                   96   0.335  0.523       0.261
u_direct_engine.write_word_q[][]                      96   0.335  0.523       0.262
u_frame_control.u_settings_control.current[]          66   0.327  0.961       0.000
u_inverse_fft.result[][]                              64   0.299  0.443       0.238
u_frame_control.start_token[]                         57   0.272  0.961       0.000
u_inverse_fft.read_capture1[]                         64   0.231  0.443       0.237
u_accumulator.read_capture[][]                       256   0.215  0.088       0.110
u_inverse_fft.write_value[][]                         64   0.212  0.443       0.246
u_reflected_engine.transport_q[]                      48   0.210  0.523       0.422
u_direct_engine.transport_q[]                         48   0.209  0.523       0.424
u_inverse_fft.read_capture0[]                         64   0.208  0.443       0.236
u_inverse_fft.cut[][]                                 64   0.194  0.443       0.236
u_inverse_fft.shifted[][]                             64   0.188  0.443       0.242
u_inverse_fft.rotation_rows[][]                       50   0.170  0.443       0.311
u_reflected_engine.u_butterfly.rotation_sum_q[][]     42   0.162  0.523       0.312
u_direct_engine.u_butterfly.rotation_sum_q[][]        42   0.161  0.523       0.311
u_reflected_engine.u_butterfly.rotation_carry_q[][]   42   0.155  0.523       0.226
u_frame_control.u_settings_control.frames[]           32   0.155  0.961       0.000
u_direct_engine.u_butterfly.rotation_carry_q[][]      42   0.154  0.523       0.225
u_direct_engine.bin_token[]                           57   0.150  0.523       0.000
u_twiddle_table.g_port[].c_q[]                        33   0.117  0.628       0.127
u_twiddle_table.g_port[].s_q[]                        30   0.113  0.628       0.139
u_inverse_fft.high_rows[][]                           32   0.108  0.443       0.310
u_twiddle_table.g_port[].index_q[]                    30   0.107  0.628       0.075
u_reflected_engine.write_row_q[][]                    36   0.101  0.523       0.123
u_inverse_fft.sum_held[]                              34   0.101  0.443       0.237
u_steering.direct_re_delay[][]                       108   0.101  0.088       0.495
u_inverse_fft.sum[]                                   34   0.101  0.443       0.237
u_steering.direct_im_delay[][]                       108   0.100  0.088       0.495
u_direct_engine.write_row_q[][]                       36   0.100  0.523       0.123
u_accumulator.addend_re[][]                           96   0.085  0.088       0.492
u_inverse_fft.rotated[]                               19   0.084  0.443       0.492
u_ring_node.u_status_crossing.events_seen[]           16   0.083  1.000       0.000
u_accumulator.addend_im[][]                           96   0.083  0.088       0.498
u_ring_node.u_status_crossing.interval_longest[]      16   0.082  1.000       0.000
u_ring_node.u_status_crossing.inverse_longest[]       16   0.082  1.000       0.000
u_frame_control.u_settings_control.status_events[]    16   0.080  0.961       0.000
u_frame_control.u_settings_control.frame_interval[]   16   0.079  0.961       0.000
=================================================== ==== ======= ====== ===========

SRAM accesses
-------------

``make sram-access`` runs the workload in the simulator on the RTL with a
probe beside the bench (``tests/power/sram_access_probe.sv``), which counts
each macro port's selects, reads and writes at its clock edges.
``scripts/sram_access.py`` compares them with the counts that the function
needs, derived from the workload's 8 frames, 4 periods and 4 dumps and each
unit's schedule in the specification. It fails on any difference, and was
seen to fail on a missing probe line and on a count raised by one (``make
sram-access-bad``). On the released RTL::

    PASS sram access: 22 ports of 14 macros, every count as needed

SRAM accesses of the workload run, written by scripts/sram_access.py from build/checks/sram_access/run.log

SRAM accesses of the workload run, written by scripts/sram_access.py from build/checks/sram_access/run.log

============================================ ==== ======= ===== ====== ====== ====== ======= ======= =========== =======================
Macro                                        Port Selects Reads Needed Writes Needed Neither Unknown Clock edges Deselected, enable high
============================================ ==== ======= ===== ====== ====== ====== ======= ======= =========== =======================
u_direct_engine.g_set[0].g_bank[0].u_sram    A    20480   20480 20480  0      0      0       0       48870       28390
u_direct_engine.g_set[0].g_bank[0].u_sram    B    20480   0     0      20480  20480  0       0       48870       28390
u_direct_engine.g_set[0].g_bank[1].u_sram    A    20480   20480 20480  0      0      0       0       48870       28390
u_direct_engine.g_set[0].g_bank[1].u_sram    B    20480   0     0      20480  20480  0       0       48870       28390
u_direct_engine.g_set[1].g_bank[0].u_sram    A    20480   20480 20480  0      0      0       0       48870       28390
u_direct_engine.g_set[1].g_bank[0].u_sram    B    20480   0     0      20480  20480  0       0       48870       28390
u_direct_engine.g_set[1].g_bank[1].u_sram    A    20480   20480 20480  0      0      0       0       48870       28390
u_direct_engine.g_set[1].g_bank[1].u_sram    B    20480   0     0      20480  20480  0       0       48870       28390
u_reflected_engine.g_set[0].g_bank[0].u_sram A    20480   20480 20480  0      0      0       0       48862       28382
u_reflected_engine.g_set[0].g_bank[0].u_sram B    20480   0     0      20480  20480  0       0       48862       28382
u_reflected_engine.g_set[0].g_bank[1].u_sram A    20480   20480 20480  0      0      0       0       48862       28382
u_reflected_engine.g_set[0].g_bank[1].u_sram B    20480   0     0      20480  20480  0       0       48862       28382
u_reflected_engine.g_set[1].g_bank[0].u_sram A    20480   20480 20480  0      0      0       0       48862       28382
u_reflected_engine.g_set[1].g_bank[0].u_sram B    20480   0     0      20480  20480  0       0       48862       28382
u_reflected_engine.g_set[1].g_bank[1].u_sram A    20480   20480 20480  0      0      0       0       48862       28382
u_reflected_engine.g_set[1].g_bank[1].u_sram B    20480   0     0      20480  20480  0       0       48862       28382
u_accumulator.u_set0_bank0                   A    22528   11264 11264  11264  11264  0       0       44082       0
u_accumulator.u_set0_bank1                   A    22528   11264 11264  11264  11264  0       0       44082       0
u_accumulator.u_set1_bank0                   A    22528   11264 11264  11264  11264  0       0       44082       0
u_accumulator.u_set1_bank1                   A    22528   11264 11264  11264  11264  0       0       44082       0
u_power_detector.u_bank0                     A    4096    2048  2048   2048   2048   0       0       93411       0
u_power_detector.u_bank1                     A    4096    2048  2048   2048   2048   0       0       93411       0
============================================ ==== ======= ===== ====== ====== ====== ======= ======= =========== =======================

No select comes without a read or a write, and no read or write comes
beyond the function's needs. The last column shows one waste that the
counts do not: the forward engines' wrapper ties port A's read enable and
port B's write enable high, and the macro's Liberty charges a deselected
edge 0.32 pJ with the read enable high and 0.54 pJ with the write enable
high, against 0 with both low. That is 227,088 edges on the eight macros,
about 0.2 uJ or 0.25 mW over the workload. The power memory runs on the
ungated clock (93,411 edges for 4,096 selects), but with every enable low,
which the Liberty charges nothing.

Not checked
-----------

Dropped reads and unchanged writes are judged by counts only: each read's
data was not traced to its use. The SRAM counts cover the workload test
alone. The split by unit places repair, hold and load buffers with the
registers that they feed, which is an estimate for buffers that feed
several units.
