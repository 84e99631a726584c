Integration notes
=================

The correlator is delivered as a hard block for the receiver ASIC: a GDS,
its abstract (LEF), timing views (Liberty) for the slow and fast corners, the
routed netlist, its parasitics (SPEF) and the constraints by mode (SDC). This
page gives what the chip needs to place, feed, clock and test it.

Outline and pins
----------------

The block is a 3:2 rectangle with the long edge north, 2,256.66 x 1,504.44
um (run r08). Every signal pin is on Metal4 on the north
edge, in the order of the port table of the interface document, west to
east: ring in, direct samples, reflected samples, epoch, core clock and test
controls, waveform stream, ring out. The I and Q bits of each sample group
alternate, bit 0 first, as the front end's output register emits them. The
other edges face the seal ring and the front end's analog receiver, and
carry no pins.

Signals use Metal1 to Metal5 inside the block. TopMetal1 carries the block's
supply straps, and TopMetal2 is free for the chip over the whole block.

Power
-----

The supply pins are the vertical TopMetal1 straps of VDD and VSS, 2.2 um
wide, 151.2 um apart for each net, over the whole height of the die. Their
centres lie at x = 99.28 + 151.2 k um for VDD and x = 23.68 + 151.2 k um
for VSS (k = 0 to 14). The chip feeds the block where its TopMetal2 straps
cross these straps, through TopVia2. The block's drop figures assume a
feed at every crossing with chip straps running east to west at a pitch
of 300 um, from y = 150 um, and the chip should feed the block at least
that densely. The static drop limit is 3% of the supply on each rail, and
the chip's own drop adds to it, so the chip's grid must keep its share
within the chip's budget.

The block's workload power (the bench's heaviest case: a coherent period
of two frames, a dump every period, both channels streaming) is 45.9 mW in
the base and 45.8 mW in revision B at the typical corner (run r80). The
SRAMs are taken at the energy of their counted accesses plus sign-off's
own charge at their data, address and enable pins, on their read data
nets and for leakage (specification, *Power*, *SRAMs complete*), 0.77 mW
more than release 1.4's figures held. On this basis release 1.2 drew
51.3 mW (base) and 52.3 mW (revision B), release 1.4 46.0 and 46.6 mW and
release 1.5 45.5 and 45.8 mW. Revision B1 draws revision B's power
within 0.01 mW. The groups:

================ ============ ============
Group            Base (r80)   Rev. B (r80)
================ ============ ============
SRAMs            26.32 mW     26.32 mW
flip-flops       10.27 mW     10.67 mW
other logic      4.94 mW      4.77 mW
clock tree       4.34 mW      4.08 mW
leakage          0.02 mW      0.02 mW
total            45.87 mW     45.84 mW
================ ============ ============

At that power the block draws 38.2 mA in each revision from the 1.2 V
supply. With a feed at every crossing as above, sign-off's static
analysis (``scripts/feed_currents.py`` on its segment currents) gives:

=========================== ============ ============
Figure                      Base (r80)   Rev. B (r80)
=========================== ============ ============
static drop, worst rail     0.24% VDD,   0.23% VDD,
                            2.84 mV      2.71 mV
where                       (381.7,      (389.3,
                            521.1) um    469.1) um
current, mean feed point    0.51 mA      0.51 mA
current, most at one point  1.58 mA at   1.70 mA at
                            (250.5, 450) (250.5, 450)
=========================== ============ ============

The most loaded points stand on the straps at x = 250.5 um (VDD) and
326.1 um (VSS) over the direct engine's bank channel 0, between its
macros. The chip's own drop adds to these figures.

TopMetal2 is free for the chip over the whole block. Its straps there must
keep the kit's rule TM2.bR, 5 um between lines of which one is wider than
5 um where they run side by side for more than 50 um. The block draws
nothing on TopMetal2, which ``make checks`` measures.

Clocks and resets
-----------------

``clk`` runs at 120 MHz and ``ring_clk`` at 30 MHz, asynchronous to each
other. In scan shift both run at 25 MHz from the tester. Each clock enters
at its pin on the north edge. ``rst_n`` and ``ring_rst_n`` are asynchronous,
active low, and must both be asserted at power-up. Their minimum length is
two cycles of their own clock. The interface document gives what a reset of
one domain alone does.

The clock trees are inside the block. At the slow corner the mean
insertion delay of ``clk`` is 4.52 ns and that of ``ring_clk`` 1.45 ns
(run r80), and the port budgets count from the trees' mean arrival, so the
chip balances its own clock against the block's clock pins with these
figures (1.70 ns and 0.56 ns at the fast corner). The tree of release 1.6
came out 1.11 ns later at the slow corner than release 1.5's (3.40 ns,
run r71), so a chip built for an earlier release must balance again.

The clock nets above the leaves run on a non-default rule of twice the
minimum spacing on Metal2 to Metal5 (``clock_spacing``, 0.42 um), which
the block's DEF carries. In the base the memories' address and enable
nets take it too, and in revision B the leaf nets that span 70 um or
more. The router writes a rule net's wire as a taper where it cannot keep
the rule beside pins, so a few microns of many nets, and none for more
than 5 um, run at the minimum spacing (run r80). The chip's wires do not
reach below TopMetal2 over the block, so the rule concerns only the
block. Sign-off's extraction gives the coupling of
each class of net (run r80):

=========================== ================ ================
Class (coupling, share)     Base             Revision B
=========================== ================ ================
clock, above the leaves     14.0 fF, 0.1%    11.1 fF, 0.1%
clock, leaves               1,732 fF, 13.9%  1,385 fF, 11.4%
SRAM buses                  2,039 fF, 15.7%  2,899 fF, 22.3%
other signal nets           252,067 fF,      250,071 fF,
                            38.4%            37.4%
=========================== ================ ================

The extraction charges wires 0.42 um or more apart very little coupling,
so the first row is lower than the coupling on the die. Sign-off's timing
has no coupling term, and no crosstalk analysis has been run.

Port budgets
------------

================================= ============== ======================
Ports                             Clock          Budget outside
================================= ============== ======================
direct_*, reflected_*, epoch      clk            3.3 ns in
wave_valid, wave_last, wave_data, clk            4.2 ns in and out
wave_ready
ring_in_*, ring_out_*             ring_clk       13.3 ns in and out
scan_in, scan_out (shift mode)    clk, ring_clk  16 ns in and out
================================= ============== ======================

Budgets count from the mean clock arrival at the block's registers. Inputs
are taken as driven by sg13g2_buf_2, outputs load 20 fF, and the waveform
outputs 40 fF because their receiver is farther away.

Test
----

The block holds eight scan chains: chains 0 to 6 on ``clk`` from
``scan_in[0..6]`` to ``scan_out[0..6]``, and chain 7 on ``ring_clk`` from
``scan_in[7]`` to ``scan_out[7]``. The tester holds ``test_mode`` and
``scan_en`` high while it shifts, with both resets released. ``test_mode``
bypasses the reset synchronizers, and the SRAM enables are forced off while
``scan_en`` is high. The SRAMs' BIST ports are tied off, so memory test is
not available through this block.

Hand-off views
--------------

``make views`` writes the views of each revision from its final layout,
the base's into ``build/views/correlator``, revision B's into
``build/views/correlator_doppler`` and revision B1's into
``build/views/correlator_doppler_b1``. They describe the layouts of run
r64 of release 1.4 (base, revision B and revision B1), which are signed
off.

============================ ======================================= =================================
View                         Files                                   Used for
============================ ======================================= =================================
abstract (LEF)               ``correlator.lef``                      floorplanning and chip routing
timing (Liberty)             ``correlator_slow_1p08V_125C.lib``,     top-level timing
                             ``correlator_fast_1p32V_m40C.lib``
routed netlist               ``correlator.v``                        flat timing, LVS
parasitics (SPEF)            ``correlator_slow_1p08V_125C.spef``,    chip extraction, flat timing
                             ``correlator_fast_1p32V_m40C.spef``
constraints (SDC)            ``correlator_func.sdc``,                block timing in each mode
                             ``correlator_shift.sdc``
layout (GDS)                 ``correlator.gds``                      GDS merge, DRC, LVS
spare list                   ``correlator_spares.csv``               metal-only changes (used and free
                                                                     spares, free cells per group)
============================ ======================================= =================================

The abstract closes Metal1 to TopMetal1 over the whole block and keeps the
signal pins and the TopMetal1 supply straps as pins, so TopMetal2 is left
to the chip. The pin positions are listed in *Pin order*, and
``make check-pin-order`` holds a layout's final DEF to that page.

Each corner's Liberty view is written in a session of its own, with only
that corner's libraries loaded, because with both corners loaded the fast
view can take the slow corner's clock-to-output and hide hold misses at
the chip. The views are made from the functional constraints without the
``set_driving_cell`` lines, so that the chip's real drivers are counted
once, and from that corner's extracted parasitics. They keep the block's 5%
on-chip variation, so the chip should not derate the block's arcs again.
Exceptions written with ``-to`` are left out of the models. In these
constraints they are the crossings between ``clk`` and ``ring_clk``, which
run between registers inside the block.

The kit's extraction rules hold one model, so the slow and fast SPEF carry
the same wires. For the layout of run r08 they differ only in the sixth
digit of some coupling capacitances, because the extraction runs on several
threads. The SDC files are written by the timing tool from each mode's
constraints on the routed layout. They hold plain commands, with the port
budgets referred to the register clock pin that the constraints found at
the mean clock arrival, so they need only the routed netlist.

After writing, ``make views`` reads each view back in sessions of its own:
the technology LEF with the abstract, both Liberty views with a wrapper
netlist that instantiates the block, and the routed netlist linked against
the kit's cell and memory Liberty with both SPEF files and each SDC file.
A missing or unreadable view fails the target, and ``make views-bad``
checks that a LEF or Liberty view cut to half its length fails. The
read-back only loads the views: their timing has not been compared with
the sign-off timing of the block.

Spare cells and metal-only changes
----------------------------------

Both revisions carry the same 26 groups of spare cells in the same places,
312 cells in all (*Delay-waveform correlator: specification*, section
*Spare cells*). The spare list gives each one's instance, group, cell, the
lower-left corner of its place in um, its orientation and the tie net on
each of its inputs. Every input of a spare is tied low by one of its
group's two tie-low cells, and every output is open.

A metal-only change uses them as follows. The fix is mapped onto the cells
of the group or groups nearest to the logic that it changes. Each input of a
spare that the fix uses is cut from its tie net and wired to its new driver,
each output that it uses is wired to its loads, and the connections that the
fix replaces are cut. The cells, the decap cells and the fill stay as they
are, so the base layers do not change. A spare flip-flop needs its CLK wired
from a leaf net of the clock tree near it and its RESET_B from the reset
tree, and it is in no scan chain. The changed layout is then extracted,
timed and signed off as a whole, with a frozen-layout check that the base
layers are those of the released layout. The sites beside each group hold
plain fill and no decap cells, so that a later change that may touch the
base layers also finds room there.

Revision B
----------

Revision B (Doppler removal) is delivered beside the base in the same
outline, with the same pins in the same order, the same supply straps and
the same clocks, resets, port budgets and scan chains. Its views are made
the same way into ``build/views/correlator_doppler``. Nothing changes at
the ports. In the register map, NCO_FREQ (0x0A), NCO_PHASE (0x0B), their
committed copies (0x1A and 0x1B) and APPLY bits 1 and 2 come into use, and
IDENTITY reads revision 2. A write to 0x0A or 0x0B, which the base ignores,
sets the NCO in revision B, so ring software should write them only where
it means to. The reflected samples reach their transform two cycles later,
which moves no figure at the ports: the frame interval and the inverse
time are the same, and each dump leaves two cycles later.

Revision B's clock trees differ from the base's. The mean insertion delay
of ``clk`` is 3.13 ns at the slow corner and 1.22 ns at the fast corner,
1.39 and 0.48 ns less than the base's, and that of ``ring_clk`` 2.58 and
1.01 ns (run r80), so the chip must balance its clock to the revision that
it carries.

Revision B1
-----------

Revision B1 is revision B with one status bit added, made in the metal
and via layers alone on revision B's final layout. The ports, pins,
outline, cells, fill, power grid, clock trees, scan chains and port
budgets are revision B's, and its views are made into
``build/views/correlator_doppler_b1``. In the register map, STATUS bit 6
(DOPPLER_LOADED) comes into use and IDENTITY reads 0x44574303. A driver
tells the revisions apart by IDENTITY bits 7:0 (1 base, 2 revision B, 3
revision B1). On revision B, STATUS bit 6 always reads 0, so a driver that
relies on the bit should check the revision first.

The masks to make again are those of Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 (``make doppler-b1-masks``, a per-layer
comparison of revision B's GDS with B1's, runs r38, r64, r71, r74, r80 and r84). The base
layers, TopVia1 and TopMetal1 are unchanged, which sign-off's frozen check
confirms against revision B's final layout.

The change uses 12 of the 312 spare cells, in groups east_5 (two cells),
east_6 (four), north_4 (three) and north_5 (three), and the spare list of
B1 marks them as used and counts the cells left free in each group: 8 of
10 in east_5, 6 in east_6 and 7 in north_4 and north_5 (runs r80 and r84).
Release 1.2's B1 took groups west_6, north_1, west_5 and north_2 (run
r38), because its revision B had placed the ring node further west. The
clock leaf that gains the spare flip-flop (``clknet_leaf_2__00913_``, of
``clk``) is routed again under the clock rule. The mean insertion delay
of ``clk`` is revision B's to within 1 ps, and that of ``ring_clk`` is 3
ps later at the slow corner (2.59 ns) and 1 ps at the fast one (run r80;
run r84 routes that leaf 1.3 um longer, and the block check's clock
figures are run r80's to the digit).
A chip that carries B1 should balance its ring clock to B1's figure.
