Run r04: clock tree, routing and the first sign-off timing
==========================================================

The floorplan of run r03 was taken through the new stages: clock trees with
timing repair at the slow and fast corners, global and detailed routing,
fill, the final database and the GDS. The netlist is still that of r01 and
r03. Sign-off's ``slack``, ``electrical`` and ``clocks`` checks were run on
each routed database.

Clock tree
----------

Left unbounded, the tree builder spent 1.0 ns of skew on data paths
(latency 1.74 to 2.74 ns). Bounded at 0.15 ns, the core clock tree has
1,316 buffers, 13 levels, latencies of 2.28 to 2.48 ns and 204 ps of skew.
The ring clock tree has 13 ps. Every SRAM clock pin lands between 2.16 and
2.54 ns, so the memories are balanced with their registers.

The plan taps the SRAM clocks about 0.5 ns early. Moving each SRAM clock
pin up its branch to the net that arrives 0.5 ns earlier hung the far pins
on nets whose buffers stand elsewhere, and the added wire slowed whole
branches by up to 1.4 ns (setup WNS -1.72 ns). The SRAM clocks therefore
stay balanced. Fixing this needs taps built into the tree, which the tree
builder does not offer.

Sign-off timing
---------------

The first routed database (hold margin 0.1 ns everywhere, 1,111 hold
cells) read as follows::

    FAIL  electrical   slew: u_inverse_fft.u_clock_gate.u_cell/SCE 2.75 ns (at most 2.507)
                       port_buffers: 44 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/slow_1p08V_125C: -0.33013 ns, swap_pipe[3] to product_rs_q[22]
    PASS  clocks       16 of 16 items passed

The functional constraints hold scan_en and test_mode by case analysis, so
the flow never repaired their nets, while sign-off measures their slew in
every mode. The layout stages now leave both free, which also gives the
scan chains hold repair. Every port gets a buffer. Setup repair keeps 0.3
ns in hand, since extracted wires read up to 0.4 ns worse than the flow's
estimates on the multiplier paths. Hold repair keeps 0.03 ns at registers
and 0.1 ns at SRAM inputs, which cut the hold cells to 738.

A scripted ECO stage then reads sign-off's parasitics of the routed
database, repairs timing and slew, routes again only the nets whose pins
changed or moved, and fills again.

=============================== ============ ============ ============
Figure                          first route  run 19       run 19, ECO
=============================== ============ ============ ============
setup WNS, slow (ns)            -0.330       -0.079       -0.098
setup TNS, slow (ns)            -1.41        -0.29        -0.28
hold WNS, worst corner (ns)     +0.026       -0.006       +0.072
electrical                      fail         pass         1 pin
clocks                          pass         pass         pass
router violations               0            0            0
antenna violations              0            0            0
cell area (um2, without fill)   not read     741,427      745,279
=============================== ============ ============ ============

The ECO's setup repair found no move worth its area on the power
detector's squarer path (``power_re`` to ``square_re``, 7.7 ns of logic).
The one electrical miss is a hold delay cell driving an SRAM data input at
0.614 ns against the SRAM's 0.595 ns. Slew repair now follows every hold
repair with 10% in hand. A rerun of the same flow (run 21) read -0.472 ns on
a butterfly product path instead, so the multiplier paths sit within about
0.4 ns of the clock and move with every draw of the repair.

Open
----

* The netlist of these runs predates the RTL change that moves the operand
  swap into the transport stage and splits the butterfly's multiply, which
  targets the same paths. Run r05 takes the new netlist.
* With a buffer at every port, global route before the tree read 2 tracks
  over the adjusted capacity (run 19), and after the tree 22 to 56, all on
  gcells with free tracks. Detailed routing ended with no violation in
  every run, in under a minute.
* Sign-off's other checks (DRC, LVS, IR drop, the rest) were not run here.
