Runs r05 and r06: the pipelined netlists from floorplan to GDS, and the first full sign-off
===========================================================================================

The RTL moved the butterfly's operand swap into the transport stage, split
its multiply, and pipelined the datapath for the slow corner. The netlist of
``make synth`` on that RTL has 671,128 um2 of cells with scan flip-flops
counted (6,209 flip-flops), so the outline grew to 2,245.32 x 1,496.88 um
(390 rows) at 51.05% utilization. It went through every stage on the default
draw, through sign-off's timing checks, the ECO stage and the full sign-off.

Route-stage repair dropped
--------------------------

A first pass (run 22, on the netlist of the swap and multiply change alone)
still repaired timing on the global routes. That repair put 547 hold cells
into the crowded bank channels, the incremental global route then read 129
tracks over capacity, and sign-off found the result far worse than the
tree stage had left it::

    fail setup/func/slow_1p08V_125C: -3.7328 ns, power_im[0] to square_im[30]
    fail capacitance: u_accumulator.u_set0_bank1.u_macro/A_DOUT[51] 128.5 fF (at most 64)
    fail hold/func/slow_1p08V_125C: -0.33226 ns, read_capture[0][0][59] to read_capture[0][1][59]/SCD

The route stage now only routes. Timing is repaired behind the tree on
placement estimates, and after routing by the ECO stage on sign-off's own
parasitics. The same tree stage routed that way read -0.387 ns of setup at
sign-off, with hold and every electrical item passing.

Figures
-------

=================================== ====================== =====================
Figure                              routed (7_final)       after ECO (8_eco)
=================================== ====================== =====================
overflow before the tree (tracks)   79                     79
overflow after the tree (tracks)    111                    111
clock buffers (clk)                 1,648                  1,648
clock latency (ns), skew (ps)       1.96 to 2.18, 222      1.96 to 2.18, 222
setup WNS / TNS, slow (ns)          -0.343 / -2.46         -0.350 / -2.50
hold WNS, worst corner (ns)         -0.141 (fast)          +0.047
electrical, clocks                  pass, pass             pass, pass
router violations                   0                      0
cell area without fill (um2)        not read               757,525
=================================== ====================== =====================

Before the ECO the worst setup path ran from ``read_capture[1][1][34]`` to
``sum[42]`` in the accumulator, and the hold misses were scan paths between
units (``addend_im[1][24]`` to ``u_reflected_engine.token_q[41]/SCD``). The
ECO added 426 hold cells and routed 968 nets again. Its setup repair found
no move worth its area on the routed design.

Full sign-off
-------------

The whole sign-off ran once, on the ECO's database::

    PASS  antenna, placement, structure, bench, grid, equiv, coverage, parasitics,
          electrical, corners, macros, clocks, exceptions, constrained, sdc, power,
          routing, ir, lvs, mutants, drc (3 of 3, in 1,717 s), goals, size, design, lock
    FAIL  slack        setup/func/slow_1p08V_125C: -0.35034 ns, read_capture[1][1][34] to sum[42]
    FAIL  gatesim      ERROR at 41.6 ns: wave_last is 1 on word 1 of a dump (synth and final netlists)
    FAIL  rtl          559 of 6030 registers' next states differ from the RTL
    FAIL  crossings    other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
    ERROR record       runs/signoff.csv has no row for correlator
    SIGNOFF FAIL correlator (not signed off): 25 passed; failed: gatesim, rtl, crossings, slack, record

The rtl check compared this netlist with RTL that had changed during the run
(the accumulator's add got its own cycles), so it says nothing about the
layout. The gate simulation fails on the synthesized netlist as well as on
the routed one.

Run r06 took the next RTL, whose accumulator gives the add and the
saturation cycles of their own (684,802 um2, outline 2,256.66 x 1,504.44
um), through the same stages. Sign-off's antenna check found two SRAM address nets over the
limit (ratio 236 against 200 on Metal2) that the router's own check passed,
and detailed routing had left 137 nets over the limit before the routed
antenna repair was added. The ECO stage now puts a diode beside each pin
that sign-off's antenna report names. After that ECO::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        setup/func/slow_1p08V_125C: -0.18515 ns, u_accumulator.u_set0_bank1.u_macro/A_DOUT[19]
                       to u_inverse_fft.read_capture1[19]; 10 of 13678 endpoints miss, by 1.138 ns in all
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=-0.18515 hold_slack_ns=0.029943

Open
----

* The overflow before the tree is no longer zero: 79 tracks in r05 and 65
  in r06, all on gcells with free tracks, at the ends of the bank channels
  and in the strips beside set 0 bank 1, against none for the netlist of
  r03. The detailed router still ends with no violation.
* The worst setup path of r06 is an SRAM read into the inverse engine,
  which an early SRAM clock would cover. Latencies set on the SRAM clock
  pins are ignored by the tree builder, and moving the pins up the tree
  failed (run r04).
* The multiply paths and the accumulator's read-add path sit within about
  0.4 ns of the clock at sign-off, and which of them is worst changes with
  every repair.
