Run r57: release 1.3's layouts with the SRAMs at their counted energy
=====================================================================

``signoff run --only power,ir`` of each level's configuration on commit
ddb445d, on copies of run r54's final DEF and GDS of the three levels
(``-D layout=...``, and ``-D start=...`` for B1). The configurations now
include ``signoff/correlator.sram_power.toml`` (base) and
``signoff/correlator_doppler.sram_power.toml`` (revision B and B1), made
by ``make sram-macro-power`` from the workload's counted accesses and
run r54's Liberty charge of the macros (``tests/power/sram_charge.csv``).
Sign-off adds ``macro_mw`` to each instance of a type: a trial with 1, 2
and 3 mW on the three types raised the base's power_mw from 24.484 to
58.484 mW, which is 24.484 plus 2 x 1, 4 x 2 and 8 x 3 mW, and left
``power/instances.tsv`` as it was.

SRAM group against the counted energy
-------------------------------------

========================== ========= ========= ========= ========= ========
Type (instances)           Counted   Charged   Added     Group     Ratio
                           (mW)      by r54    (mW)      (mW)
========================== ========= ========= ========= ========= ========
2P 512x32 (8)              16.4925   2.3260    14.2490   16.5750   1.005
1P 512x64 (4)              8.6227    1.3569    7.3089    8.6658    1.005
1P 512x32 (2)              0.4123    0.0292    0.3852    0.4144    1.005
total                      25.5275   3.7121    21.9431   25.6552   1.005
========================== ========= ========= ========= ========= ========

The group is sign-off's ``macro_power_mw`` (25.655 mW in the base and in
revision B). The 0.5% above the count is the generator's margin, which
keeps the group above the count when a new layout's slews move the
Liberty charge.

Power on the new basis
----------------------

============================== ============ ============ ============
Figure                         Base         Rev. B       B1
============================== ============ ============ ============
power_mw                       46.427       46.423       46.424
macro                          25.655       25.655       25.655
clock                          5.746        5.291        5.292
sequential                     10.330       10.588       10.588
combinational                  4.696        4.889        4.889
release 1.2 on this basis      50.53 (r29)  51.47 (r35)  51.47 (r35)
below release 1.2              8.1%         9.8%         9.8%
static drop, worst rail        0.2435% VDD  0.2784% VDD  0.2784% VDD
                               (2.922 mV)   (3.341 mV)   (3.341 mV)
where                          (383.8,      (372.2,      (372.2,
                               627.5) um    159.0) um    159.0) um
============================== ============ ============ ============

The release 1.2 figures are those of the specification, *Power*,
*Result*, with release 1.2's counted SRAM energy (25.78 mW). The worst
VSS drop was 2.672 mV in the base, at a leaf clock buffer at (387.3,
1235.8) um, and 2.257 mV in revision B at (1866.5, 306.2) um.

The drop did not move: 2.922 mV in the base, as in run r54 at 24.48 mW.
The analysis does take the added power. ``scripts/sram_supply_current.py``
sums the current through the Via4 cuts over a macro, where the grid's
Metal5 straps meet its Metal4 supply pins::

    Macro                                              Net    Charged Expected Via4     Ratio
    u_accumulator.u_set0_bank0.u_macro                 VDD      2.167    1.805    2.056   1.14
    u_direct_engine.g_set[0].g_bank[0].u_sram.u_macro  VDD      2.070    1.725    2.113   1.22
    u_accumulator.u_set0_bank0.u_macro                 VSS      2.167    1.805    1.827   1.01
    u_direct_engine.g_set[0].g_bank[0].u_sram.u_macro  VSS      2.070    1.725    1.725   1.00

On VSS the cuts carry the charged power within 1%. On VDD they carry more,
because each macro has two supply pins (VDD! and VDDARRAY!) whose straps
also pass current on to the rows beyond, and the table's currents are
unsigned. The same sums on run r54 were 0.466 mA (VDD) and 0.571 mA (VSS)
at the accumulator macro, and the drop at its pins rose from 0.104 to
0.357 mV. The worst node lies among standard cells in the direct
engine's bank channel 0, between two of its macros. The 75 feed points are
ideal sources 300 um apart and the macros draw from the Metal5 straps over
them, so their current hardly reaches that node's rows.

Where the rest goes
-------------------

``make power-breakdown`` with the SRAMs at their counted energy, base::

    Unit                     Registers  Reg mW  Logic mW  Gates mW  Macro mW  Tree mW  Total mW  Share
    u_reflected_engine             740   2.482     1.376     0.032     8.291    1.139    13.320  28.7%
    u_direct_engine                817   2.548     1.067     0.032     8.284    0.976    12.906  27.8%
    u_accumulator                  774   0.587     0.400     0.007     8.666    0.340     9.999  21.5%
    u_inverse_fft                  828   2.192     1.220     0.032     0.000    0.850     4.294   9.2%
    u_power_detector               735   0.413     0.090     0.006     0.414    0.286     1.209   2.6%

The SRAMs are 55% of the block. The clock tree's buffers draw 5.58 mW,
2.9 mW of it their own internal power:

=========== ===== ========= ======== ==========
Buffer      Count Input pF  mW       Internal mW
=========== ===== ========= ======== ==========
buf_16      84    1.432     0.793    0.468
buf_8       287   2.458     1.528    0.808
buf_4       869   3.217     1.783    0.898
buf_2       1,196 3.133     1.464    0.687
=========== ===== ========= ======== ==========

Of the 84 buf_16, 71 stand behind a clock gate, and 59 are driven by
the gate itself, at the root of its gated net. The tree is 20 levels deep from the port. The free levels 8 to
20 (about 7 buffers a level, 0.59 mW) are delay chains that balance the
status crossing's core side, the reset synchronizer and the sample
valids against the gated branches.

Registers still behind their unit's gate alone: 3,267 of 6,439. Those
whose gate is open at least 15% of the workload and whose outputs change
at fewer than 0.2 of its open edges hold 1.57 mW in all, 0.24 mW of it in
three groups: ``events_seen`` of the status crossing (16 bits, on the
core clock without a gate, 0.083 mW), the settings control's ``status_events`` (16 bits,
0.081 mW) and ``interval_count`` (16 bits, 0.077 mW). No other group of
these holds more than 0.09 mW.

SRAM reads whose data the function discards: none. ``make sram-access``
finds every read and write as the schedules need it, the first good frame
of a period writes without reading, and no macro sees an enable high while
deselected (0 such edges in every port).

Revision B1 has revision B's SRAM accesses and configuration part, and
its figures are revision B's within 0.002 mW.

The basis counts the energy at the macros' clock pins only. The macros'
Liberty charges 0.77 mW more in this run (their data and address pins and
the read data nets), which the SRAM group leaves out, as release 1.2's
figures on this basis do.
