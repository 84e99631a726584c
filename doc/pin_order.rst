Pin order
=========

Every signal pin of the correlator is on Metal4 at the north edge of the
die. The table lists them from west to east, with the x position of each
pin's centre measured from the west edge. The positions were read from the
final layout of the base revision (run r08), and revision B must give the
same table.

This page is generated from a final DEF by the command below, and
``make check-pin-order`` compares it with a layout::

    python3 scripts/pin_order.py --def FINAL.def --out doc/pin_order.rst

================ ====== ======== =========
Pin              Layer  x (um)   Direction
================ ====== ======== =========
ring_clk         Metal4 99.840   input
ring_rst_n       Metal4 104.640  input
ring_in_valid    Metal4 109.440  input
ring_in_data[0]  Metal4 114.240  input
ring_in_data[1]  Metal4 119.040  input
ring_in_data[2]  Metal4 123.840  input
ring_in_data[3]  Metal4 128.640  input
ring_in_data[4]  Metal4 133.440  input
ring_in_data[5]  Metal4 138.240  input
ring_in_data[6]  Metal4 143.040  input
ring_in_data[7]  Metal4 147.840  input
direct_valid     Metal4 354.720  input
direct_i[0]      Metal4 359.520  input
direct_q[0]      Metal4 364.320  input
direct_i[1]      Metal4 369.120  input
direct_q[1]      Metal4 373.920  input
direct_i[2]      Metal4 378.720  input
direct_q[2]      Metal4 383.520  input
direct_i[3]      Metal4 388.320  input
direct_q[3]      Metal4 393.120  input
direct_i[4]      Metal4 397.920  input
direct_q[4]      Metal4 402.720  input
direct_i[5]      Metal4 407.520  input
direct_q[5]      Metal4 412.320  input
direct_i[6]      Metal4 417.120  input
direct_q[6]      Metal4 421.920  input
direct_i[7]      Metal4 426.720  input
direct_q[7]      Metal4 431.520  input
reflected_valid  Metal4 638.400  input
reflected_i[0]   Metal4 643.200  input
reflected_q[0]   Metal4 648.000  input
reflected_i[1]   Metal4 652.800  input
reflected_q[1]   Metal4 657.600  input
reflected_i[2]   Metal4 662.400  input
reflected_q[2]   Metal4 667.200  input
reflected_i[3]   Metal4 672.000  input
reflected_q[3]   Metal4 676.800  input
reflected_i[4]   Metal4 681.600  input
reflected_q[4]   Metal4 686.400  input
reflected_i[5]   Metal4 691.200  input
reflected_q[5]   Metal4 696.000  input
reflected_i[6]   Metal4 700.800  input
reflected_q[6]   Metal4 705.600  input
reflected_i[7]   Metal4 710.400  input
reflected_q[7]   Metal4 715.200  input
epoch            Metal4 921.600  input
clk              Metal4 1128.480 input
rst_n            Metal4 1133.280 input
test_mode        Metal4 1138.080 input
scan_en          Metal4 1142.880 input
scan_in[0]       Metal4 1147.680 input
scan_in[1]       Metal4 1152.480 input
scan_in[2]       Metal4 1157.280 input
scan_in[3]       Metal4 1162.080 input
scan_in[4]       Metal4 1166.880 input
scan_in[5]       Metal4 1171.680 input
scan_in[6]       Metal4 1176.480 input
scan_in[7]       Metal4 1181.280 input
scan_out[0]      Metal4 1186.080 output
scan_out[1]      Metal4 1190.880 output
scan_out[2]      Metal4 1195.680 output
scan_out[3]      Metal4 1200.480 output
scan_out[4]      Metal4 1205.280 output
scan_out[5]      Metal4 1210.080 output
scan_out[6]      Metal4 1214.880 output
scan_out[7]      Metal4 1219.680 output
wave_valid       Metal4 1587.360 output
wave_last        Metal4 1592.160 output
wave_data[0]     Metal4 1596.960 output
wave_data[1]     Metal4 1601.760 output
wave_data[2]     Metal4 1606.560 output
wave_data[3]     Metal4 1611.360 output
wave_data[4]     Metal4 1616.160 output
wave_data[5]     Metal4 1620.960 output
wave_data[6]     Metal4 1625.760 output
wave_data[7]     Metal4 1630.560 output
wave_data[8]     Metal4 1635.360 output
wave_data[9]     Metal4 1640.160 output
wave_data[10]    Metal4 1644.960 output
wave_data[11]    Metal4 1649.760 output
wave_data[12]    Metal4 1654.560 output
wave_data[13]    Metal4 1659.360 output
wave_data[14]    Metal4 1664.160 output
wave_data[15]    Metal4 1668.960 output
wave_data[16]    Metal4 1673.760 output
wave_data[17]    Metal4 1678.560 output
wave_data[18]    Metal4 1683.360 output
wave_data[19]    Metal4 1688.160 output
wave_data[20]    Metal4 1692.960 output
wave_data[21]    Metal4 1697.760 output
wave_data[22]    Metal4 1702.560 output
wave_data[23]    Metal4 1707.360 output
wave_data[24]    Metal4 1712.160 output
wave_data[25]    Metal4 1716.960 output
wave_data[26]    Metal4 1721.760 output
wave_data[27]    Metal4 1726.560 output
wave_data[28]    Metal4 1731.360 output
wave_data[29]    Metal4 1736.160 output
wave_data[30]    Metal4 1740.960 output
wave_data[31]    Metal4 1745.760 output
wave_ready       Metal4 1750.560 input
ring_out_valid   Metal4 2118.240 output
ring_out_data[0] Metal4 2123.040 output
ring_out_data[1] Metal4 2127.840 output
ring_out_data[2] Metal4 2132.640 output
ring_out_data[3] Metal4 2137.440 output
ring_out_data[4] Metal4 2142.240 output
ring_out_data[5] Metal4 2147.040 output
ring_out_data[6] Metal4 2151.840 output
ring_out_data[7] Metal4 2156.640 output
================ ====== ======== =========

The supply pins are vertical straps over the whole height of the die. Their
positions are given by the abstract (LEF).

=== ========= ====== =========
Pin Layer     Straps Direction
=== ========= ====== =========
VDD TopMetal1 15     inout
VSS TopMetal1 15     inout
=== ========= ====== =========
