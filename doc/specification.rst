Delay-waveform correlator: specification
========================================

The correlator is the FX correlator of a spaceborne interferometric
GNSS-reflectometry altimeter. It transforms 1,024-sample frames of the
direct (zenith) and the reflected (nadir) channel, steers the reflected
spectrum to the specular point, multiplies it by the conjugate of the direct
spectrum, accumulates the product over a coherent period of 2 to 64 frames,
and turns the accumulated cross-spectrum into a delay waveform by an inverse
transform and a power detector. It runs at 120 MHz in IHP SG13G2 with 14 SRAM
macros. What is visible at the ports and registers is given in the
interface document (*Interface of the delay-waveform correlator*). This
document gives the arithmetic, the schedule, the units, and the physical
plan.

Data flow
---------

Samples arrive at one every six cycles on each channel. Each channel's
forward engine fills one of its two SRAM sets while the other set
transforms the previous frame. The two forward engines run in lockstep on
one twiddle port, so bin k of both channels leaves them in the same cycle.
The reflected bin is rotated by the steering phase, multiplied by the
conjugate of the direct bin, and added into the active accumulator set. At
the end of a coherent period the accumulator sets swap, and the inverse
engine transforms the finished set in place. Its last stage feeds the power
detector, which adds the lag power into the power memory. After DUMP_PERIODS
coherent periods the power memory is sent out on the waveform stream.

================== ============================================================
Unit               Job
================== ============================================================
sample_input (x2)  port registers, sign extension to FFT_WIDTH
frame_control      epoch alignment, pairing, spacing checks, fill addressing,
                   frame, period and dump counters, frame tokens, settings
                   applied at boundaries, core side of the ring crossing,
                   status collection
fft_engine (x2)    in-place radix-2 decimation-in-time transform on two sets
                   of two 2P banks, address generation, fill writes
butterfly (x2)     twiddle multiply, add and subtract, stage scaling,
                   saturation (inside each engine)
twiddle_table      129-entry octant table, three read ports
steering           steering phase and rotation of each reflected bin, delay
                   match of the direct bin
cross_multiplier   conjugate multiply, product shift and saturation
accumulator        read, add and write of each bin in the active set, set
                   swap, idle-set access for the inverse engine
inverse_fft        in-place radix-2 decimation-in-frequency transform of the
                   idle set at 16 bits
power_detector     lag power, power memory, dump, header, output FIFO
ring_node          ring protocol, register file, committed copy, ring side of
                   the crossings
wrappers           sram_2p_512x32, sram_1p_512x64, sram_1p_512x32, clock_gate,
                   sync_cell, reset_sync: the only modules that name kit cells
================== ============================================================

Arithmetic
----------

The internal word width of the forward transforms is ``FFT_WIDTH`` (W,
planned at 14, accepted from 12 to 16). The block uses W = 12, chosen from
the first synthesis (run r01: about 42,600 cells at 14 and 37,300 at 12),
and its planned size is the measured count at that width, 35,331 cells
from synthesis of the frozen RTL (run r08). The sign-off limits allow
twice the specification's estimate of 32,000 cells, because synthesis
settings alone move the count that far. All values are two's complement.
Two operators are used throughout:

- ``rshr(x, s)`` is ``floor((x + 2**(s-1)) / 2**s)`` for s > 0 and x for
  s = 0, a right shift that rounds halves up.
- ``sat_n(x)`` clamps x to the range of an n-bit signed value (``usat_32``
  to 0 .. 2**32-1).

A complex value is a pair (re, im), and each operation applies to both
parts. A saturation of either part raises the stage's flag.

Twiddles
~~~~~~~~

The table holds, for k = 0 to 128, ``C[k] = floor(cos(2*pi*k/1024) *
2**(W-2) + 0.5)`` and ``S[k] = floor(sin(2*pi*k/1024) * 2**(W-2) + 0.5)``
side by side, so 1.0 is ``2**(W-2)``. For an angle index m from 0 to 1,023,
with octant ``o = m >> 7`` and ``r = m & 127``, the table gives
``(cq(m), sq(m))``:

===== ================== ==================
o     cq(m)              sq(m)
===== ================== ==================
0     C[r]               S[r]
1     S[128-r]           C[128-r]
2     -S[r]              C[r]
3     -C[128-r]          S[128-r]
4     -C[r]              -S[r]
5     -S[128-r]          -C[128-r]
6     S[r]               -C[r]
7     C[128-r]           -S[128-r]
===== ================== ==================

A forward rotation of x by index m is
``rot(x, m) = (rshr(x.re*cq + x.im*sq, W-2), rshr(x.im*cq - x.re*sq, W-2))``,
which multiplies by ``exp(-j*2*pi*m/1024)``. An inverse rotation
``irot(x, m) = (rshr(x.re*cq - x.im*sq, W-2), rshr(x.im*cq + x.re*sq, W-2))``
multiplies by ``exp(+j*2*pi*m/1024)``. Neither saturates by itself.

Forward transform
~~~~~~~~~~~~~~~~~

Input sample n of a frame is ``(i, q)`` sign-extended to W bits and is
written at index ``bitrev10(n)``. Stage s (1 to 10) pairs index j with
``j + h`` for ``h = 2**(s-1)`` and every j whose bit s-1 is 0, with
``m = (j mod h) * 2**(10-s)``:

- ``t = rot(x[j+h], m)``, ``u = x[j] + t``, ``v = x[j] - t``;
- if FWD_SCALE bit s-1 is set, ``u = rshr(u, 1)`` and ``v = rshr(v, 1)``;
- ``x[j] = sat_W(u)``, ``x[j+h] = sat_W(v)``.

After stage 10, index k holds bin k. Any saturation in a frame raises
SAT_FWD_DIRECT or SAT_FWD_REFLECTED for that frame.

Steering, cross product and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For bin k, the signed index is ``ks = k`` for k < 512 and ``k - 1024``
otherwise. The steering phase is ``phase = (ks * STEER_DELTA) mod 2**16``
with STEER_DELTA signed, and the angle index is ``m = phase >> 6``. The
steered reflected bin is ``R'[k] = sat_W(rot(R[k], m))`` (SAT_STEER).
A STEER_DELTA of 64 moves the waveform by one lag.

The cross product is ``p = R' * conj(D)``, that is
``p.re = R'.re*D.re + R'.im*D.im`` and ``p.im = R'.im*D.re - R'.re*D.im``,
exact. It is shifted and saturated, ``q = sat_32(rshr(p, PROD_SHIFT))``
(SAT_PRODUCT). The first good frame of a period writes ``A[k] = q``, and
later good frames write ``A[k] = sat_32(A[k] + q)`` (SAT_ACCUMULATE).

Inverse transform and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The finished set is cut to 16 bits, ``x[k] = sat_16(rshr(A[k], INV_SHIFT))``
(SAT_INV_CUT), in natural order. Stage s (1 to 10) pairs j with ``j + h``
for ``h = 512 >> (s-1)`` and every j with ``j mod 2h < h``, with
``m = (j mod h) * 2**(s-1)``:

- ``u = x[j] + x[j+h]``, ``v = irot(x[j] - x[j+h], m)``;
- if INV_SCALE bit s-1 is set, ``u = rshr(u, 1)`` and ``v = rshr(v, 1)``;
- ``x[j] = sat_16(u)``, ``x[j+h] = sat_16(v)`` (SAT_INVERSE).

After stage 10, index i holds lag ``bitrev10(i)``. The lag power is
``P[l] = rshr(x.re**2 + x.im**2, PWR_SHIFT)``. The first accepted pass of a
dump interval writes ``M[l] = P[l]``, and later passes write
``M[l] = usat_32(M[l] + P[l])`` (SAT_POWER).

With the reflected channel delayed by d samples behind the direct one, the
power peaks at lag d, or at ``d + STEER_DELTA/64`` with steering.

Memories and banking
--------------------

In every memory the bank of a 10-bit index is the parity of its bits, and
the row is its low nine bits. The two operands of any radix-2 butterfly, and
bins k and k+512, differ in one bit and so always lie in different banks.

================================ ===== ============== ==========================
Use                              Count Macro          Word
================================ ===== ============== ==========================
forward sets, 2 engines x 2 sets 8     2P 512x32      re in 31:16, im in 15:0,
x 2 banks                                             each sign-extended from W
accumulator, 2 sets x 2 banks    4     1P 512x64      re in 63:32, im in 31:0
power memory, 2 banks            2     1P 512x32      unsigned power
================================ ===== ============== ==========================

The macros are RM_IHPSG13_2P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist
and RM_IHPSG13_1P_512x32_c2_bm_bist. A_DLY and B_DLY are tied to 1, the BIST
inputs to 0 and the bit masks to all ones. The memory enables are forced off
while scan_en is high. Read data appear after the clock edge that samples
the address, and hold until the next read of that port.

In a forward set, port A only reads and port B only writes. The fill writes
through port B of the set that is not being transformed. The accumulator
banks are single-port, so each bank alternates read and write slots, and
every read-to-write latency on them is an odd number of cycles.

Frame timeline
--------------

A frame is 1,024 samples at six cycles each, 6,144 cycles. The forward
butterfly's read-to-writeback latency is 8 cycles and never above 9:

===== =====================================================
Edge  Step
===== =====================================================
0     the SRAM samples the read address (both banks)
1     read data captured in a register at the macro
2     transport to the butterfly
3, 4  twiddle multiply
5     add and subtract
6     scale, round, saturate
7     write register at the macro
8     the SRAM samples the write (both banks)
===== =====================================================

A stage starts only after the last write of the previous one, so stages 1
to 9 cost 512 + 10 cycles each. Stage 10 runs at one butterfly every two
cycles, because each accumulator bank takes one read and one write per bin,
and is not written back: its outputs stream to steering.

================================================ ==================
Step                                             Cycles
================================================ ==================
fill of one set                                  6,144
forward stages 1 to 9                            9 x 522 = 4,698
stage 10 with steering, cross product and        about 1,055
accumulation
forward transform in all                         about 5,753 of 6,144
inverse transform, 10 stages at one butterfly    10 x 1,034 plus the pass,
every two cycles                                 10,350 measured
power pass                                       inside the last inverse stage
inverse and power in all                         10,350 of 12,288
================================================ ==================

The shortest coherent period is two frames, so the idle set must be
transformed and its power added within 12,288 cycles of the last
accumulation into it.

Units and their connections
---------------------------

The units below are connected flat in the top module ``correlator``. Every
unit gates its own clock through ``clock_gate`` with the gate's test enable
on scan_en. W stands for ``FFT_WIDTH``. ``frame_token_t`` is defined in
``correlator_pkg`` and carries, with each frame, its marks (bad, overwrite,
period_last, period_good, dump_first, dump_last) and the settings that apply
to it (fwd_scale, steer_delta, prod_shift, inv_shift, inv_scale, pwr_shift).
A flags vector [7:0] travels with the data in the bit order of STATUS[15:8]
(0 forward direct, 1 forward reflected, 2 steering, 3 product, 4
accumulation, 5 inverse cut, 6 inverse, 7 power). Each stage ORs in its own
bit, and the vector is valid with the last item of a frame or pass.

Wrappers
~~~~~~~~

=================== ==========================================================
Module              Ports
=================== ==========================================================
clock_gate          clk, enable, test_enable, gated_clk (sg13g2_slgcp_1)
sync_cell           clk, rst_n, d, q (two flip-flops)
reset_sync          clk, rst_n (pin), test_mode, rst_n_out (asserted at once,
                    released on the second edge, the pin itself in test mode)
sram_2p_512x32      clk, test_enable, read_enable, read_address[8:0],
                    read_data[31:0] (port A), write_enable, write_address[8:0],
                    write_data[31:0] (port B)
sram_1p_512x64      clk, test_enable, enable, write, address[8:0],
                    write_data[63:0], read_data[63:0]
sram_1p_512x32      the same with 32-bit data
=================== ==========================================================

sample_input
~~~~~~~~~~~~

Ports: clk, rst_n, scan_en, valid_in, i_in[7:0], q_in[7:0]; valid,
re[W-1:0], im[W-1:0]. One register stage, sign extension to W bits. The
data registers are clocked only with a sample.

frame_control to the forward engines
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel, a fill write: ``fill_valid``, ``fill_index[9:0]`` (the
sample number n), ``fill_re``, ``fill_im``. The engine writes it at index
``bitrev10(n)`` of its fill set, and captures the set with the write. Both
engines get the same ``start`` pulse and ``start_token`` in the cycle after
the last fill write of a frame, and only when ``busy`` is low. At start the
engine begins to transform its fill set, and later fill writes go to the
other set. A frame that is abandoned or discarded gets no start, and the
next frame fills the same set again.

fft_engine
~~~~~~~~~~

Ports: clk, rst_n, scan_en; fill_valid, fill_index[9:0], fill_re, fill_im;
start, start_token, busy; twiddle_index[9:0], twiddle_cos, twiddle_sin (the
forward port of the table); bin_valid, bin_first, bin_last, bin_index[9:0],
bin_re, bin_im, bin_token, bin_saturated.

The engine owns its four sram_2p_512x32. ``busy`` is high from start until
the last bin has left. Stage 10 emits the pair (j, j+512) for j = 0 to 511
in two consecutive cycles, the bin of bank 0 first, so bins leave one a
cycle for 1,024 cycles, alternating between the banks.
``bin_first`` and ``bin_last`` mark the first and last bin of the frame,
``bin_token`` is the start token, and ``bin_saturated`` (valid with
bin_last) reports a saturation in any stage of the frame. The last bin
leaves within 6,000 cycles of start.

twiddle_table
~~~~~~~~~~~~~

Ports: clk, rst_n, scan_en; for each of forward, steering and inverse:
``*_active``, ``*_index[9:0]``, ``*_cos``, ``*_sin`` (W bits, cq and sq of
the index). The index is sampled on a rising edge and the value is valid
two edges later, from registered outputs: an index driven in cycle c is
read in cycle c+3. The clock gate is open while any ``*_active`` is high
and for two cycles after, and each port's registers have a gate of their
own that follows the same rule for that port alone. The steering unit drives ``steering_active``
from its own ``twiddle_active`` output, and the inverse engine's ``busy``
drives ``inverse_active``.

steering
~~~~~~~~

Ports: clk, rst_n, scan_en; in_valid, in_first, in_last, in_index[9:0],
in_direct_re, in_direct_im, in_reflected_re, in_reflected_im, in_token,
in_flags[7:0]; twiddle_index[9:0], twiddle_cos, twiddle_sin (steering port);
out_valid, out_first, out_last, out_index[9:0], out_direct_re,
out_direct_im, out_reflected_re, out_reflected_im, out_token,
out_flags[7:0]. Fixed latency, the direct bin delayed alongside.

cross_multiplier
~~~~~~~~~~~~~~~~

Ports: clk, rst_n, scan_en; the out_* stream of steering as in_*; out_valid,
out_first, out_last, out_index[9:0], out_re[31:0], out_im[31:0], out_token,
out_flags[7:0]. Fixed latency. The token is passed straight through,
because steering holds it from the first bin of a frame to the first bin of
the next, thousands of cycles later.

accumulator
~~~~~~~~~~~

Ports: clk, rst_n, scan_en; in_valid, in_first, in_last, in_index[9:0],
in_re, in_im, in_token, in_flags; inverse_enable[1:0], inverse_write[1:0],
inverse_address0[8:0], inverse_address1[8:0], inverse_write_data0[63:0],
inverse_write_data1[63:0], inverse_read_data0[63:0],
inverse_read_data1[63:0] (the idle set, by bank); inverse_busy;
period_done, period_token, period_flags[7:0]; frame_written,
written_flags[4:0].

The accumulator owns the four sram_1p_512x64 and connects the active set to
its own pipeline and the idle set to the inverse ports. It writes only good
frames, reading first unless the token says overwrite. ``frame_written``
pulses after the last write of a good frame, with that frame's flags 4:0 on
``written_flags``, which set STATUS bits 12:8. After the last bin of a frame
marked period_last, the sets swap and ``period_done`` pulses with the
period's token and the OR of the flags of its good frames, which go into
the dump header. The four macros are clocked through a clock gate of their own,
enabled by any macro enable, so that in simulation the macros and the
capture registers see the same gated edge. ``period_token`` is valid from
``period_done`` until the next frame's last bin, so users sample it at
``period_done``. A swap while ``inverse_busy`` is high cannot happen with frames at least 5,700 cycles
apart, and is asserted against.

inverse_fft
~~~~~~~~~~~

Ports: clk, rst_n, scan_en; start, start_token, start_flags[7:0], busy;
the idle-set ports of the accumulator (as outputs and inputs); twiddle_index,
twiddle_cos, twiddle_sin (inverse port); lag_valid, lag_first, lag_last,
lag_index[9:0] (the lag, bit reversal done), lag_re[15:0], lag_im[15:0],
lag_token, lag_flags[7:0].

It starts on ``period_done`` when the period's token says period_good.
A start while busy is ignored and asserted against. Each
butterfly reads both banks in one cycle and writes both banks an odd number
of cycles later, one butterfly every two cycles. Stage 10 is not written
back: its two lags leave in consecutive cycles, the one in power bank 0
first.

power_detector
~~~~~~~~~~~~~~

Ports: clk, rst_n, scan_en; period_done, period_token (every period end,
from the accumulator); the lag stream of the inverse engine; wave_valid,
wave_last, wave_data[31:0], wave_ready; pass_done, pass_dropped,
dump_ended, power_saturated.

It owns the two sram_1p_512x32 and a four-word output FIFO, from whose head
the wave ports are driven. A pass is accepted at lag_first if no dump is
reading the memory, otherwise dropped (``pass_dropped``). ``pass_done``
pulses at the last power write of an accepted pass. At the end of the dump
interval (the period marked dump_last, after its pass or at once for a
period without a pass), the dump starts if a pass of the interval was
accepted, and ``dump_ended`` pulses either way. The header is built when the
dump starts, and the dropped count restarts then. The interval's accepted
flag and saturation flags restart at the first pass (or period) marked
dump_first. ``power_saturated`` pulses once for each saturating lag.

ring_node and frame_control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node holds the register file and the committed copy in the ring
domain. The committed copy crosses to the core by a four-phase request and
acknowledge handshake from a snapshot register that is loaded only while
the handshake is idle and has no reset, so a ring reset never changes it in
mid-transfer. The same handshake carries a normal apply, the reset values after a ring
reset, and the full copy that the core asks for after a core reset, and the
core tells them apart only by the run bit. The receiving side's request
synchronizer and acknowledge have no reset, so a reset of the receiving
domain never ends a handshake early. The sending side waits after its own
reset (three ring cycles, or 32 core cycles) and loads only while both its
request and the synchronized acknowledge are low. Status (events, counts,
PERF measurements) returns by a second handshake, sent when something has
changed (at most every 32 core cycles) and at least every 128 core cycles.
frame_control receives the settings in the core domain and applies them at
the boundaries given in the interface document.

frame_control frames only the samples that it takes, that is, those that
arrive while the core runs and framing has started, except in the cycle in
which a stop takes effect. Its spacing counters count the cycles since each
channel's last taken sample, and an epoch clears them, so a sample in the
epoch's own cycle is never a spacing error. Its settings_control stops the
core for a waiting group with run 0 at the frame's hand-over, at an epoch,
or at once when no frame is partly filled, whichever comes first. The stop
takes effect before the samples of its cycle, so no fill write follows it.

The frame interval is counted in settings_control from one
``frame_written`` to the next. The last good frame handed over before a
stop is written about 5,750 cycles after the stop, so settings_control
keeps its clock running until that write and reports the interval that
ends there. The interval after it spans the stop and is not measured.

Clocks, resets and modes
------------------------

========= ========= ================================== =========================
Clock     Port      Period                             Domain
========= ========= ================================== =========================
clk       clk       8.33 ns functional, 40 ns in shift everything but the ring node
ring_clk  ring_clk  33.3 ns functional, 40 ns in shift ring node and register file
========= ========= ================================== =========================

The two clocks are asynchronous. Each domain has its own active-low reset,
asserted asynchronously and released through a ``reset_sync`` in its
domain, which the pin bypasses while test_mode is high. The modes are
``func`` (scan_en and test_mode at 0) and ``shift`` (both at 1, both clocks
at 40 ns).

ring_node ports
~~~~~~~~~~~~~~~

``ring_node`` has both clocks, with the ring side of both handshakes on
``ring_clk`` and their core side on ``clk``. Ports: ring_clk, ring_rst_n
(synchronized), clk, rst_n (synchronized), scan_en; ring_in_valid,
ring_in_data[7:0], ring_out_valid, ring_out_data[7:0]; on the core side:
settings_valid (one-cycle pulse when a committed group has arrived),
settings (``settings_t``, stable from that pulse until the next),
copy_request (level, held by the core until a group arrives),
status_events[15:0] (one-cycle pulses in STATUS bit order), status_running,
status_ready, frames[31:0], dump_intervals[15:0], passes_dropped[7:0],
frame_interval_valid, frame_interval[15:0], inverse_time_valid,
inverse_time[15:0]. The core side collects events and the largest
interval and inverse time between two status transfers.

Every group that reaches the core holds the whole committed copy. The core
takes a group with run 0 at its next frame boundary, a group with run 1 at
its next period boundary while it runs, and any group at once while it is
stopped. After a core reset the core holds copy_request until a group
arrives, and sets CORE_READY then.

Budgets
-------

The frame budget is set by the sample rate: 1,024 samples at one every six
cycles take 6,144 cycles, and each set must be transformed before the other
set is full. The forward engines take 5,731 cycles from start to the last
bin (nine stages of 522 cycles and a half-rate last stage of 1,024 bins plus
the pipeline), 413 cycles under the frame. The inverse engine takes 10,350
cycles from the swap to the last power write (ten stages at one butterfly
every two cycles, with a read-to-write latency of 11 cycles on the
single-port banks), 1,938 cycles under the shortest period of two frames. Both figures are measured by the bench's workload run.

The SRAM read sets the core clock's hardest path. The macros give read data
6.4 to 6.7 ns after the clock at the slow corner, so of the 8.33 ns period
with 0.25 ns of uncertainty and about 0.2 ns of setup only about 1 ns is
left for wire. Every read is therefore captured by a register placed at the
macro, with nothing in front of it, and the placement stage puts each such
register in the first free site at its macro pin and holds it there (run
r12). The plan taps the macro clocks about 0.5 ns early. The tree builder
does not offer such taps, so the macro clocks are balanced with their
registers, and the registers that take the accumulator's reads across the
set mux into the inverse engine, and the accumulator's sum registers, are
clocked later instead (see *Clock trees*).

The outline was derived from the netlist until the RTL froze. With the
standard-cell area A (scan flip-flops counted) and the macros' 1.965 mm2,
the core is 1.965 mm2 + A / 0.51, shaped 3:2 with the long edge north and
rounded to whole rows and sites, and the die adds an inset of 10.08 um at
the sides and 11.34 um at top and bottom. For the netlist of run r01
(A = 658,315 um2) that gave a core of 2,219.04 x 1,470.42 um. The frozen
RTL's netlist gave a core of 2,236.32 x 1,481.76 um (4,659 sites by 392
rows, 3.3137 mm2) in a die of 2,256.66 x 1,504.44 um (3.3950 mm2), run
r08. These are now fixed figures of the floorplan's settings, so that a
new synthesis of the same RTL, or revision B's larger netlist, keeps the
outline. The floorplan reports the netlist's utilization with and without
the spare cells, and the placed-design check holds the base at 51% (within
one point) and fails any netlist above 56%, with the spares counted as the
chip counts them (see *Spare cells*).

Floorplan
---------

The block is flat. Each engine's four 2P macros are turned a quarter turn
(R90 in one stack, R270 in the other) and stand in two stacks of two, 1,371
um tall, with their pin edges facing a vertical butterfly channel between
them. The direct engine is at the west edge and the reflected engine at
the east edge, so no full-rate bus passes a macro. The accumulator macros
(R0 and MX) stand in the center column in pairs of the same bank: bank
channel 0 lies between both sets' bank 0 and bank channel 1 between both
sets' bank 1, so that the choice between the sets stays inside a channel
and only one bank's buses cross to the other. The channels hold the cross
product, the accumulation pipe, the inverse engine and the twiddle table.
The power macros are mirrored to face the north strip, where the power
detector's FIFO and the waveform pins are. Free strips 116 um wide on both
sides of the center column carry the buses between its channels and the
clock trunk. They hold no rows, so no rail vias take their tracks. Run r03
gives the wire counts behind these sizes. Since release 1.5 bank channel
1 is 258 um tall and bank channel 0 175 um, where both were 205 um, and
the power macros stand 23 um further north (*Crosstalk and congestion*,
C4).

Every pin is on Metal4 on the north edge, in the order of the interface's
port table. Signals route on Metal1 to Metal5. Metal1 carries the cell
rails, which reach the TopMetal1 straps (the block's supply pins, 151.2 um
apart) through via stacks, Metal5 straps cross the unturned macros' Metal4 supply pins,
and TopMetal1 with via stacks crosses the turned ones. TopMetal2 is left to
the chip.

Scan
----

Every flip-flop is swapped for its scan twin after the floorplan. Eight
chains are stitched by location after global placement: chains 0 to 6
hold the core clock domain, chain 7 the ring domain, and no chain ends on a
synchronizer's first stage. Within a chain's snakes the flip-flops of one
clock gate are kept together (see *Power*). scan_en gets its own buffer
tree.

Clock trees
-----------

Both clocks enter at their pins on the north edge. The trees are built in
clusters of at most eight sinks, because the kit's Liberty limits every
output to a fan-out of eight, clocks included, and with the skew bounded at
0.15 ns. The core clock tree has about 1,700 buffers, and in run r12 its
insertion delay at the slow corner reaches 3.62 ns. The ring clock tree is
small (insertion 1.15 ns). Each unit's clock gate sits at the root of its
own branch. The register groups' gates of release 1.3 (see *Power*) hang
below their unit's gate, or on the clock itself in the sample ports and the
status crossing, each at the root of a smaller branch.

The offsets that the plan wanted at the SRAM clock pins are built in the
tree stage, at the other end of the paths. Once the trees are built, and
before any timing repair, each leaf net of the inverse engine's read
captures gets a chain of four clock buffers (three sg13g2_buf_2 and one
sg13g2_buf_4, about 0.45 ns at the slow corner) and each leaf net of the
accumulator's sum registers a chain of three (about 0.33 ns), 88 chains in
all. The read then has the later capture edge, and the paths that leave
these registers have the slack to give. Because the chains are clock
buffers placed before the repairs, hold repair and routing see the offsets,
and their variation is that of the tree, which the 5% derate covers. In run
r12 the worst hold slack stayed on scan paths (+0.033 ns at the fast
corner), and the worst clock slew at a register was 67 ps. The tree
builder's own means (latencies set on pins, or the SRAM clock pins moved up
their branch) were tried first and did not serve: it ignores pin latencies,
and the moved pins hung far macros on upper nets whose wire slowed whole
branches by up to 1.4 ns (run r04).

Timing is repaired at the slow and fast corners once the trees are built,
with the constraints read again so that the port budgets count from the
trees' mean arrival. The layout tool's repair reorders the scan chains
within a clock domain, so the scan shift simulation traces the chains in
the netlist that it simulates (run r11).

Spare cells
-----------

Both revisions carry spare cells, so that a late fix can be made in the
metal layers alone while the base layers stay as taped out. A fix is wired
from the spares nearest to the logic that it changes, and the spares'
tie nets are cut where their inputs are used.

Each group holds what a late fix in this design most often needs: a gate or
a mux in front of a register for a missed condition, an inverter or an XOR
for a wrong polarity, a register for a missed cycle, and a buffer or a
strong inverter for a slow or new long net. A group is one row of twelve
cells, 54.24 um long and 205.0 um2:

================== ===== ==================================================
Cell               Count Use
================== ===== ==================================================
sg13g2_dfrbp_1     2     register with reset, Q and Q_N
sg13g2_nand2_1     1     condition, or an inverted AND
sg13g2_nor2_1      1     condition, or an inverted OR
sg13g2_xor2_1      1     polarity that a setting selects, or a comparison
sg13g2_mux2_1      1     selection, or a register's hold path
sg13g2_inv_1       1     polarity
sg13g2_inv_4       1     polarity on a long or heavily loaded net
sg13g2_buf_1       1     delay for hold, or a short branch
sg13g2_buf_4       1     a long net
sg13g2_tielo       2     hold every input of the group low
================== ===== ==================================================

The flip-flops are the kind that every register of the block uses, with an
asynchronous reset, but without scan, so they are in no chain. Their clock,
data and reset inputs are tied low like every other input, so no clock
reaches them and they hold 0 from power-up. A register made from a spare
therefore needs its clock and reset wired from the nearest leaf net of the
tree and the reset buffer tree, and it is not tested by scan.

The spares take placed area, and revision B has the least to give: its
netlist fills 55.55% of the free area against the limit of 56%, which
leaves 6,000 um2. Twenty-six groups (312 cells, 5,330.7 um2) bring
revision B to 55.94% and the base to 51.49% (51.10% without them), run
r29. The groups are shared among the regions of the floorplan in
proportion to the logic that the base's placement puts there (run r29):

==================================== ============ ===== ======
Region                               Logic (um2)  Share Groups
==================================== ============ ===== ======
direct engine's butterfly channel    157,537      22.9%  6
reflected engine's butterfly channel 153,818      22.3%  6
north strip                          137,889      20.0%  5
bank channel 0                       117,047      17.0%  4
bank channel 1                       122,804      17.8%  5
==================================== ============ ===== ======

In the butterfly channels the groups stand on the channel's centre line
180 to 240 um apart, and in the north strip 350 to 480 um apart. In the
bank channels they stand across the middle rows, clear of the rows at the
memories' pins that the read captures take. Four groups stand by the
control units where fixes most often land: west_4 by the frame control's
fill registers, west_6 by the settings crossing, north_1 by the ring node
and the settings control, and north_4 by the power detector's FIFO. The
sites are fixed figures of the floorplan's settings (the centre of each
group's row), and a script places each group in the row that holds its
site, in the floorplan stage of both revisions, so both carry the same
spares in the same places.

How far a fix may reach. Signals route on Metal2 to Metal4 inside a region,
because the memories block them below Metal5, so we measure the distance
to the nearest group of the same region, along the axes. In run r29 the
median logic cell of the base is 95 um from a group, 95% lie within 183
um, and the farthest, at the west end of the north strip, is 340 um away.
At the slow corner a cell of the lowest drive (4.4 kOhm, sg13g2_buf_1) sees
about 0.17 fF and 2.1 Ohm per um of wire on these layers, so each um
between a driver and a spare costs about 0.75 ps, and a fix that goes out
to a spare and back over d um costs about 1.5 ps x d with the wire's own
delay, plus the spare's delay of 0.1 to 0.3 ns. A path with 1 ns of slack
at 120 MHz can therefore take a spare about 450 um away, and the farthest
cell's 340 um cost about 0.55 ns plus the spare. Where the spare is the
strong buffer or inverter (1.1 kOhm), its own output net costs a quarter
of that.

The spares are fixed and marked dont_touch, and so are their tie nets, so
no stage moves, resizes or removes them or reties their inputs. The layout
tool's repairs leave the tie nets as they are and report them (26 constant
outputs left as they were, run r29), and the tree builder built the trees
of both revisions with the spare flip-flops marked (run r29). The
placed-design check and the block figures hold every group of the settings
to its site, whole and abutted, fixed, with every input on its own group's
tie net and every output open, and each fails on a planted fault (a cell
moved, an input left open, a flip-flop taken out). ``make views`` writes
the spare list of each revision from its final layout.

Decap cells
-----------

The free sites of the rows take the kit's decap cells (sg13g2_decap_8 and
sg13g2_decap_4) after global routing and before detailed routing, so that
the router sees them. Placed with the fill after routing, they broke the
kit's Metal1 spacing rule M1.b beside the routed wires. Gaps of one to
three sites take plain fill at the same time, and whatever is left after
routing gets plain fill. The spares' rows keep plain fill for 10 um beyond
each group, and so do the rows above and below it, so that a fix can take
those sites.

Stages that place cells after detailed routing, the antenna repair and the
ECO, take the decap cells out with the fill, place their own cells, and
put back every decap cell whose sites are still free before they route
again. No decap cell is therefore new beside a routed wire.

The final layouts of run r29 (base) and run r35 (revision B) hold these
decap cells. The capacitance of each cell between the supplies comes from
an AC simulation of the kit's transistor netlist at the typical corner
(``make decap-capacitance``: 35.5 fF for sg13g2_decap_8 and 17.9 fF for
sg13g2_decap_4, about 2.8 and 2.5 fF per um2), so the totals are
estimates that leave out the wiring.

============================== ================ ================
Figure                         Base (r29)       Revision B (r35)
============================== ================ ================
sg13g2_decap_8                 4,634            2,272
sg13g2_decap_4                 2,881            1,956
decap area                     79,765 um2       43,052 um2
decap capacitance (estimate)   216 pF           116 pF
charge of one core cycle       246 pC           253 pC
============================== ================ ================

The charge of a core cycle is the workload's power over the supply and the
clock (35.5 mW at 1.2 V and 120 MHz for the base). At a droop of 5%
(60 mV) the decap cells give 13 pC in the base and 7 pC in revision B,
5% and 3% of a cycle's charge, so they only smooth the fast local peaks
within a cycle. The rest comes through the grid from the chip's supply and
its own decoupling, and from the capacitance of the cells that do not
switch. Few sites are free: at the end the logic takes 81% of the rows'
area in the base and about 85% in revision B, and most of the free core
lies in the keep-outs around the macros and in the wiring strips, which
have no rows. Sign-off analyses static drop only, and dynamic drop has not
been analysed for either revision.

Decap and fill cells are physical cells and are left out of every
utilization figure. The final layout's utilization counts the logic, the
spares, the clock trees and the repair and hold buffers, and the block
figures still hold it within 50 to 62%.

Power
-----

The block runs the workload of the bench (a coherent period of two frames,
a dump every period, both channels at one sample in six cycles) at
35.48 mW in the base and 36.42 mW in revision B (runs r29 and r35). Release
1.3 must take both at least 10% lower, to 31.9 mW and 32.8 mW, with the
function, the ports, the latencies, the cycle counts and every sign-off
margin as they are. Run r42 splits the power from sign-off's per-instance
report of those layouts (``scripts/power_breakdown.py``):

======================= =========== ============ ==================================
Group                   Base (mW)   Rev. B (mW)  Where it goes
======================= =========== ============ ==================================
flip-flops              13.83       14.16        clock pins of 6,433 (6,947) flip-flops
SRAMs                   10.73       10.73        reads and writes of the 14 macros
clock tree              6.14        6.61         1,862 (2,245) buffers, 8.3 (9.4) pF
other logic             4.78        4.91         datapath, muxes, repair buffers
======================= =========== ============ ==================================

A scan flip-flop whose clock runs costs about 5 uW at 120 MHz whether or
not its data changes, and its share of the tree about 2.5 uW more. Each unit
has one clock gate that is open whenever the unit is busy, so most
registers are clocked in cycles in which they hold. The frame control's
gate is open 96% of the workload, while its registers change at 2% of its
open edges on average (the fill registers at one in six while samples
stream, the settings, the token and the counters once a frame or less). The forward engines are
open 52% and the inverse engine 44%, and their registers change at about a
quarter of the open edges. Every SRAM access is one that the function needs
(run r42), but the forward engines' macros see their read and write
enables high at every deselected edge, which their Liberty charges.

Measures
~~~~~~~~

Each measure below is estimated from run r42's figures: the power of the
register groups that it gates, times the share of their open cycles that
it removes, plus their part of the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - Id
     - Measure
     - Saving
     - Cost and decision
   * - P1
     - Frame control: gates for the settings in force, the frame token, the status counters and the fill registers
     - 2.0 mW
     - About ten gates, and fewer enable muxes, so the area falls. The enables come from registers of the same unit. Taken.
   * - P2
     - Sample port registers gated by their valid (one sample in six)
     - 0.3 mW
     - Two gates. The enable comes from the port, and its 3.3 ns input delay leaves about 4 ns. Taken.
   * - P3
     - Forward engines: the read captures and write registers of each set gated by that set's reads and writes, the bin token and the second operand registers by their loads
     - 1.3 mW
     - Gates per set and bank. The engine's schedule gives every enable a cycle ahead. Taken.
   * - P4
     - Twiddle table: each read port's registers gated by that port's requests
     - 0.3 mW
     - Three gates. A port's value leaves the table two edges after its index is sampled, so each port's enable covers its request and the two edges after it, as the table's own gate does. Taken.
   * - P5
     - Inverse engine: operand, result and write registers gated by their pipeline valid, which is high at about half of its open edges
     - 1.1 mW
     - Gates from its pipeline valids. Taken.
   * - P6
     - Power detector: FIFO, read captures and pass registers gated by their loads
     - 0.6 mW
     - Gates from its state. Taken.
   * - P7
     - Status crossing: the core-side counters, now on the free-running clock, gated by their updates
     - 0.2 mW
     - One or two gates. Taken.
   * - P8
     - Revision B: NCO phase and rotation registers gated by their loads (one sample in six)
     - 0.2 mW
     - Revision B only. The NCO's gate is already open only about half of the streaming cycles, so a register that loads once a sample loses two of three open edges. The phase steps once per closed pair slot, as before. Taken.
   * - P9
     - Forward engines' SRAM read and write enables follow the port's select
     - 0.25 mW
     - Run r42 finds no unneeded access, but the wrapper ties both enables high. No cost. Taken.
   * - P10
     - Operand isolation of multipliers and adders
     - under 0.1 mW
     - Once their operand registers are gated, the logic behind them does not toggle. Rejected.
   * - P11
     - Smaller clock buffers
     - about 0.5 mW
     - The leaves already use sg13g2_buf_2 and sg13g2_buf_4 at a fan-out of eight, and the slew is 65 ps. Judged at the tree stage after P1 to P9, and taken only if the setup and hold margins hold.
   * - P12
     - Downsizing by power recovery after routing
     - about 0.2 mW
     - Logic is 13% of the power. The recovery spends slack down to the repair margin, which the margins of this release forbid. Rejected.

P1 to P9 add up to about 6 mW (17%) in the base and 6.2 mW (17%) in
revision B, where the sample ports have fewer bits (P2 about 0.25 mW). The
plan therefore holds a margin over the 10% that is required: with P1
halved and the forward read captures left out of P3 it still gives about
4.5 mW (13%). They change no port, latency or register value: a gate samples its
enable at the same edge at which the enable mux would have chosen, so a
gated group takes exactly the values that it took before. Where a gate's
enable is the whole load condition of its registers the enable mux goes
away, so an enable that is wrong changes the data and the bench sees it.

Gates and scan
~~~~~~~~~~~~~~

A gate may hold only registers that keep their value in every cycle in
which it is closed. A one-cycle strobe (a sample valid, a fill valid, a
pipeline valid, a write strobe or a status event) must fall back to 0 in
the cycle after it rises, so it stays on its unit's clock or its gate's
enable also covers that cycle. A lockstep simulation runs every bench run
on release 1.2's RTL and on the new RTL side by side, and compares every
register of the two in every cycle (``make lockstep``, and
``make doppler-lockstep`` for revision B).

Every new gate is the kit's gate with test enable (sg13g2_slgcp_1) behind
the ``clock_gate`` wrapper, with the unit's scan enable as its test enable,
so every register shifts in shift mode and stays on its chain. A new gate
takes its clock from its unit's gated clock. The tree builder gives each
gated net its own branch and places the gate at the branch's root. Its
enable must arrive before the clock at the gate, which is about 1 ns
earlier than at the registers, so every enable is a register or one or two
gates from registers of the same unit. More gated branches leave scan
neighbours on different branches, which adds clock pessimism to the shift
paths at the fast corner. The flow leaves the scan enable free, so hold
repair sees the shift paths, and revision B has about 3,400 um2 before its
final bound of 62% for the hold cells and branch buffers that this costs.
Within each snake of a chain, the flip-flops behind one gate follow each
other, so that few links cross from one gate's branch to another's. With
the chains stitched by location alone the base's ECO added 1,601 hold
buffers, and with them ordered by gate 733 (runs r45 and r47).

The settings control's status event registers stay on the frame control's
own gate, because revision B1 joins the NCO's load to status event 6 in
metal, on spare cells beside those registers. Revision B1 is made again by
its ECO stage on the final layout of the new revision B.

Result
~~~~~~

Runs r47 (base) and r48 (revision B) are the layouts of this plan, and run
r51 built the base again from the same flow, with every figure equal. Sign-off's workload power and
its groups:

======================== ============ ============ ============ ============
Figure                   Base 1.2     Base 1.3     Rev. B 1.2   Rev. B 1.3
                         (r29)        (r47)        (r35)        (r48)
======================== ============ ============ ============ ============
power, sign-off          35.48 mW     24.49 mW     36.42 mW     24.50 mW
clock tree               6.14         5.75         6.61         5.31
flip-flops and gates     13.83        10.33        14.16        10.59
other logic              4.78         4.70         4.91         4.89
SRAMs, sign-off          10.73        3.71         10.74        3.71
setup slack, slow        +0.202 ns    +0.022 ns    +0.118 ns    +0.026 ns
hold slack               +0.031 ns    +0.037 ns    +0.047 ns    +0.037 ns
placed utilization,      51.49%       50.83%       55.94%       55.26%
with spares (without)    (51.10%)     (50.44%)     (55.55%)     (54.86%)
final utilization        58.47%       59.00%       61.75%       61.39%
======================== ============ ============ ============ ============

The registers and the clock tree gave 3.9 mW in the base and 4.9 mW in
revision B, 11% and 13% of release 1.2's figure, against the 5.8 mW that
P1 to P8 were estimated at. The largest part came from the frame control
(2.94 to 0.89 mW with its tree share) and the forward engines (5.1 to
4.6 mW each without their SRAMs). Half of the registers now stand behind a
gate of their own group (49% in the base, 51% in revision B, against 4% and
6%).

The SRAM figure fell for another reason. Sign-off's power analysis takes
a macro's select and its read or write enable as independent signals, so
once the enables follow the select (P9) it counts the square of the
select's probability where the accesses happen with its probability. The
real saving of P9 is the deselected edges, 0.25 mW. Counted from the
accesses (``make sram-access``, ``make sram-energy``), the SRAMs draw
25.78 mW on release 1.2's RTL and 25.53 mW on release 1.3's, far above
sign-off's estimate in either release. So the block's power is given on
three bases:

========================================= ============== ==============
Basis                                     Base           Revision B
========================================= ============== ==============
sign-off's power_mw                       -31.0%         -32.7%
sign-off's, SRAMs at release 1.2's        -11.2%         -13.4%
estimate (31.51 and 31.52 mW)
SRAMs from the counted accesses           -8.4%          -10.0%
(50.53 to 46.31 mW, 51.47 to 46.32 mW)
========================================= ============== ==============

The goal in sign-off's configuration (31.9 and 32.8 mW) is met on the
first two bases. On the third, which no sign-off figure uses, the base
misses 10%, because the SRAMs' accesses are the function's and take more
than half of the block's power.

Setup kept +0.022 ns in the base and +0.026 ns in revision B (runs r51
and r48), below the release's margin of 0.1 ns. A run with more clock
offset on the captures and a higher ECO margin failed sign-off (run r50).
P11, smaller clock buffers, was not tried as a power measure, because it
would have taken more of the setup that was already short. The next
subsection gives how the margin was then met.

Setup margin
~~~~~~~~~~~~

The short paths of runs r51 and r48 were of three kinds, all at the
SRAMs' data pins:

- SRAM reads into the inverse engine's read captures, through a buf_1 on
  about 50 fF and two nand2_1 (+0.022 ns in the base);
- SRAM reads into the forward engines' captures across bank channel 0, on
  a chain of six inv_8 that is already strong (+0.051 ns in revision B);
- in revision B, write data into the accumulator's set 1, bank 0, behind
  two inv_1 that drive 178 fF and 136 fF (+0.026 ns).

The ECO's own setup repair weighs area against slack and stopped at its
margin. The rows around these pins are full: a 100 um square at a read
capture has no free site once the fill and decap cells are out, and a
larger repair margin let the repair put resized cells far from their nets
(runs r45 and r50).

Both revisions' ECO stages therefore end their setup repair with a pass of
the project's own (``flow/setup_margin.tcl``). It takes each endpoint under
0.16 ns at the slow corner in turn, the worst first, on the parasitics that
the ECO reads, and:

- tries the other drive strengths of each gate on the endpoint's data path,
  where the wider cell fits on the free sites beside it or within 10 um
  (30 um where it gains at least 0.1 ns);
- where that leaves the endpoint short, gives the clock buffers between the
  capturing register (or SRAM) and its clock gate a weaker cell of the same
  kind, which delays the capture; a narrower cell always fits in place;
- keeps a change only if the endpoint gains and nothing else gets worse: no
  setup slack below the lesser of 0.16 ns and the worst before, no hold
  slack below the lesser of 0.05 ns and the worst before, no new slew or
  capacitance violation, and at most 0.11 ns of slew at the slow corner at
  the registers, and 0.3 ns at the buffers, that a weakened clock buffer
  drives.

No other cell moves. The 0.06 ns above the margin covers the difference
between the ECO's timing and the final extraction's (+0.011 ns in run r51,
-0.036 ns in run r48). A delayed capture keeps its hold: timed on run r51's
final parasitics, hold from the SRAMs into these registers had 1.0 ns or
more at the fast corner, and their scan inputs are in the ECO's hold
repair, which follows the pass. The paths that leave the captures have
over 2 ns to spare.

Run r54 built both revisions again with the pass and signed them off,
with revision B1 made again on the new revision B (``make signoff`` on
commit 634cb59, an empty build folder):

=============================== ============ ============ ============ ============
Figure                          Base (r51)   Base (r54)   Rev. B (r48) Rev. B (r54)
=============================== ============ ============ ============ ============
cells resized by the pass       --           8            --           20
of them clock buffers           --           8            --           19
ECO's worst slack after it      --           +0.161 ns    --           +0.095 ns
setup slack, slow, sign-off     +0.022 ns    +0.147 ns    +0.026 ns    +0.186 ns
hold slack, sign-off            +0.037 ns    +0.032 ns    +0.037 ns    +0.047 ns
clock slew at registers         70 ps        70 ps        72 ps        71 ps
mean clk insertion, slow        2.65 ns      2.65 ns      3.73 ns      3.74 ns
power, workload                 24.489 mW    24.484 mW    24.501 mW    24.481 mW
cell area                       795,694 um2  795,763 um2  827,954 um2  827,967 um2
=============================== ============ ============ ============ ============

In revision B the pass left one endpoint under 0.16 ns in the ECO's view,
the accumulator's memory clock gate (its GATE pin at +0.095 ns), whose
clock it had delayed by two weaker buffers. On sign-off's extraction no
endpoint of revision B has less than +0.186 ns. The only data-path cell
that the pass changed is revision B's ``rebuffer38872`` (sg13g2_inv_1 to
sg13g2_inv_4), the first of the two inverters in front of the
accumulator's write data. Both revisions' power moved by less than
0.03 mW, so the bases of *Result* stand. The goals on setup slack
(0.10 ns) and hold slack (0.03 ns) are now in each revision's sign-off
configuration beside the one on power.

SRAMs at their counted energy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 judges the block's power with the SRAMs at the energy of their
counted accesses. Sign-off charges each macro from its Liberty with select
and enable taken as independent, and adds the ``[power] macro_mw`` of its
type to every instance. For each of the three types,
``scripts/sram_macro_power.py`` sets that value to the type's counted
energy over the workload (``make sram-access`` and the typical Liberty's
clock energies for reads, writes and deselected edges with an enable
high), plus 0.5%, less what a sign-off run charged those instances. The
values sit in a generated part of each revision's configuration
(``signoff/correlator.sram_power.toml`` and
``signoff/correlator_doppler.sram_power.toml``), and CI makes them again
from a fresh count and fails where they differ.

On this basis release 1.2 drew 50.53 mW (base) and 51.47 mW (revision B),
and release 1.3 draws 46.43 and 46.42 mW (run r57), 8.1% and 9.8% lower.
Release 1.4 must be 10% below release 1.2 in both revisions, at most 45.4
and 46.3 mW, and aims at 12% (44.5 and 45.3 mW), with the margins of
release 1.3 kept. Run r57 gives where the power goes:

======================= =========== ============ ======================================
Group                   Base (mW)   Rev. B (mW)  Where it goes
======================= =========== ============ ======================================
SRAMs                   25.66       25.66        every access needed by the function
flip-flops and gates    10.33       10.59        3,267 registers behind their unit's gate
clock tree              5.75        5.29         2,442 (2,234) buffers, 10.3 pF of inputs
other logic             4.70        4.89         datapath, repair and hold buffers
======================= =========== ============ ======================================

The basis counts the energy at the macros' clock pins. It leaves out
0.77 mW that their Liberty charges beyond that in run r57 (the data and
address pins and the read data nets), as release 1.2's figures on this
basis do. The SRAM accesses are those that the schedules need (no read of
an old sum in a period's first frame, no enable high while deselected), so
the saving must come from the other 20.8 mW: 1.03 mW (5.0%) for the 10%
and 1.96 mW (9.4%) for the 12%.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 45

   * - Id
     - Measure
     - Saving
     - Cost and decision
   * - P13
     - Clock buffers of the routed tree: each gets the weakest buffer of
       its kind that keeps setup, hold, slew and load within the margins
       (``flow/clock_power.tcl``, in the first round of the base's and
       revision B's ECO stages). The tree builder sized for delay, with a
       buf_16 at the root of 59 gated nets and 287 buf_8, and the buffers'
       own internal power is 2.9 of the tree's 5.6 mW. In revision B the
       buffers of the registers that B1's metal change joins keep their
       cells, since B1 can add no cell to mend a path there.
     - 1.1 mW (base), 0.8 to 0.9 mW (revision B)
     - A trial on run r54's base (run r58) weakened 941 of about 1,240
       buffers and took 1.12 mW, with no cell moved. It routes about 2,600
       nets again, whose new wires moved clock arrivals by up to 0.1 ns and
       left hold at -0.002 ns and a net at 312.8 fF over its 300 fF. Taken,
       with P14.
   * - P14
     - A second ECO round on sign-off's extraction of the first round's
       routed database (``flow/touch_up.tcl``), for the hold, load and
       setup misses that the first round's new wires leave. It repairs
       setup to 0.12 ns, hold to 0.06 ns in the base and 0.04 ns in
       revision B (0.03 and 0.01 ns over the repairs' margin) and loads
       and slews with 10% in hand.
     - --
     - About ten minutes a revision, and the hold cells that it adds.
       Taken.
   * - P15
     - Tree built again with smaller buffers and fewer levels. The free
       levels 8 to 20 are delay chains of about seven buffers a level
       (0.59 mW) that balance a few ungated registers against the gated
       branches.
     - 0.3 to 0.6 mW beyond P13
     - A new tree, placement and closure of both revisions, whose margins
       are 2 ps (base hold) to 0.05 ns wide. A smaller step, clocking the
       status and settings crossings' 30 core-side registers from above
       their delay chains in the ECO, would save about 0.2 mW of it
       (*Design review*, Y6). Neither is taken in this release.
   * - P16
     - Gates for the register groups that hold in most of their open
       cycles. Groups whose gate is open at least 15% of the time and
       whose outputs change at under 0.2 of its open edges hold 1.57 mW,
       0.24 mW of it in three groups of 16 bits.
     - 0.3 to 0.5 mW
     - About ten new gates, each with its branch of the tree, lockstep
       exceptions and scan order. The largest group (the status events)
       stays on the frame control's gate for revision B1's metal change.
       Not taken.
   * - P17
     - SRAM reads and selects that the function does not need
     - 0
     - None found (run r57).
   * - P18
     - Weaker data-path gates where slack allows
     - under 0.1 mW
     - 1,304 cells of drive 2 or more, 0.11 mW of internal power. Rejected.

P13 with P14 gives 10.4% in the base (run r64, with the layout of run
r59) and 11.0% in revision B (run r63, where the clock buffers of B1's
registers and a guard on the port registers' clock arrivals hold it
back). Both revisions meet the 10%, and both miss the 12% aim. P15 and
P16 together could close it, at the cost of a new layout of both
revisions, which this release does not take.

Result of release 1.4
~~~~~~~~~~~~~~~~~~~~~

P13 and P14 were taken in both revisions, and run r64 (``make signoff`` of
a fresh clone of commit d13a534) signed all three levels off with them.
The clock power pass weakened 941 of the base's clock buffers and 581 of
revision B's, where three guards held it back beyond those of the
setup-margin pass: the hold floor, the clock buffers of revision B1's
registers in revision B, and the port registers, whose clock arrivals
sign-off holds within 0.5 ns of the mean arrival at all of the clock's
registers (runs r61 to r63). The second round repaired hold on sign-off's
extraction with 943 and 322 hold cells.

=============================== ============ ============ ============ ============
Figure                          Base 1.3     Base 1.4     Rev. B 1.3   Rev. B 1.4
                                (r57)        (r64)        (r57)        (r64)
=============================== ============ ============ ============ ============
power, SRAMs counted            46.33 mW     45.26 mW     46.32 mW     45.78 mW
below release 1.2               8.3%         10.4%        10.0%        11.0%
clock                           5.75         4.65         5.29         4.75
flip-flops and gates            10.33        10.31        10.59        10.57
other logic                     4.70         4.74         4.89         4.91
SRAMs                           25.55        25.55        25.55        25.55
clock tree buffers (count)      2,442        2,442        2,234        2,234
of them buf_8 and buf_16        371          79           348          253
setup slack, slow               +0.147 ns    +0.166 ns    +0.186 ns    +0.187 ns
hold slack                      +0.032 ns    +0.050 ns    +0.047 ns    +0.034 ns
clock slew at registers         70 ps        81 ps        71 ps        76 ps
port registers from the mean    --           0.358 ns     --           0.383 ns
static drop, VDD                0.24%        0.24%        0.28%        0.28%
final utilization               59.00%       58.87%       61.39%       61.22%
=============================== ============ ============ ============ ============

Release 1.3's power is that of run r57 less the 0.10 mW by which its SRAM
parts then stood 0.5% over the count, so both releases are on one basis;
release 1.3's timing figures are those of run r54. The base saves
1.07 mW and revision B 0.54 mW, nearly all in the clock tree's buffers,
whose cells fell from 5.58 to 4.52 mW in the base and from 5.11 to
4.60 mW in revision B. Both revisions meet the
10% of the goal, and both miss the 12% aim (44.47 and 45.29 mW), the base
by 0.79 mW and revision B by 0.49 mW. P15 and P16, not taken, are the
measures that this leaves for the next release.

SRAMs complete
~~~~~~~~~~~~~~

From release 1.5 the SRAM group holds sign-off's own charge beyond the
macros' clock pins. For each type, ``scripts/sram_macro_power.py`` sets
``macro_mw`` to the counted clock-pin energy plus 0.1%, less what
sign-off charges those instances at their clock pins alone, so that the
group is the count plus sign-off's charge at the data, address, mask and
enable pins, on the read data nets and for leakage.
``scripts/sram_clock_charge.py`` measures the clock-pin charge on a
sign-off run's own power inputs. It runs the power analysis once with the
full Liberty, which must give every macro as the run's
``power/instances.tsv`` does within 1e-4 mW, and once with a copy of the
macro Liberty that keeps only the internal power of A_CLK and B_CLK. That
charge depends only on the activity at the select and enable pins, so it
was the same to six digits in runs r56 and r64 and in all three levels.
``make sram-macro-power-runs`` measures each final run again and holds its
group of each type between the count plus the run's own charge beyond the
clock pins and 1% above that.

In run r64 sign-off charged 0.77 mW beyond the clock pins (0.79 mW in
release 1.2's layouts): 0.40 mW at the accumulator macros, 0.36 mW at the
engines' and 0.01 mW at the power detector's. Both releases are restated
on the complete basis in run r68, release 1.2 from a rebuild of commit
70f9df4 whose sign-off power equals the recorded figures:

======================== ============ ============ ============
Figure                   Base         Rev. B       B1
======================== ============ ============ ============
release 1.2              51.34 mW     52.28 mW     --
release 1.4              46.03 mW     46.55 mW     46.55 mW
below release 1.2        10.35%       10.96%       10.95%
goal of release 1.5      46.2 mW      46.85 mW     46.85 mW
======================== ============ ============ ============

The goal of each revision is the lower of 10% below release 1.2 and
0.3 mW above release 1.4.

Crosstalk and congestion
------------------------

Release 1.5 puts the clock nets above the leaves on a spacing rule and
sizes the center column again, so that detailed routing starts from a
global route without overflow and the tree's coupling to switching
neighbours falls. The RTL, the ports and the outline stay as they are.

Where the overflow and the coupling are
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r66 measured release 1.4. The global route that detailed routing
follows, in the route stage, ended 1,549 tracks over the adjusted capacity
in the base and 2,267 in revision B. The run table had given the
placement stage's figures (111 and 589), which no detailed routing
follows. Most of the overflow is horizontal (Metal3 and Metal5) at the
west mouth of bank channel 1: 1,113 tracks in the base and 771 in revision
B. Revision B adds 944 vertical tracks in the east strip between the bank
channels. The cells fill 97% of bank channel 1's rows along its whole
length, against about 87% in bank channel 0, so the placer has no room
there to spread them.

``make net-coupling`` splits each net's extracted capacitance into its
coupling to other nets and the rest, by class:

======================== ====================== ======================
Class (coupling, fF)     Base                   Revision B
======================== ====================== ======================
clock, above the leaves  2,764 (11.0%)          5,312 (20.4%)
clock, leaves            2,095 (16.4%)          2,828 (21.3%)
SRAM buses               2,409 (18.7%)          2,970 (22.8%)
other signals            263,927 (40.6%)        296,765 (41.7%)
======================== ====================== ======================

The base's tree builder put its own rule of about twice the spacing on
151 root nets of 1,076, and revision B's flow builds its trees with none
(run r17), so revision B's upper clock nets carry twice the base's
coupling. The 20 nets with the most coupling are long data nets on Metal3
to Metal5, none of them a clock or bank bus.

Measures
~~~~~~~~

Each measure was judged at the global route before detailed routing, on
trials of the whole flow from the floorplan to that global route (run
r67). Single trials at global route vary by a few hundred tracks
between settings that differ little, so only large steps are read as
effects.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Measure
     - Effect in the trials
     - Cost and decision
   * - C1
     - Clock rule: the nets above the leaves take twice the minimum
       spacing on Metal2 to Metal5 (``apply_clock_rule`` after each
       tree is built).
     - Coupling of those nets at least a third lower (the goal); about
       10% more global-route demand (475,251 to 522,480 tracks in the
       base), and overflow 52 to 173 tracks. Less coupling also lowers
       the tree's switched capacitance a little.
     - Taken in both revisions. No area. A rule written as layer and
       value pairs in the wrong form was silently empty and cost nothing
       in the global route, which is how the first trials read.
   * - C2
     - Shielding of the clock trunk with grounded wires on both sides.
     - Coupling of the trunk near zero.
     - Not taken. The router has no shielding command, and two more
       tracks per trunk wire would land in the crowded mouths.
   * - C3
     - Routability-driven placement in both placement passes, the cells
       swelled where the placer's routes fill over 75% of the tracks
       (85% in revision B).
     - Base overflow 969 to 335 tracks; revision B 2,267 to 1,533.
     - Taken. Setup at global route was no worse. In revision B, whose
       cells fill 83% of the free rows, a target of 75% or 80% swelled
       the cells past the rows (6,800 to 44,000 tracks), so it keeps 85%.
   * - C4
     - Bank channels sized again: channel 1 takes 8 rows (30 um) from
       channel 0 and 6 rows (23 um) from the center column's north
       strip.
     - With C1 and C3, base overflow 173 (8 rows) and 63 (8 and 6 rows).
     - Taken. Channel 0 falls from 205 to 175 um and stays under 90%
       full; the power memories and the north side of the column move
       23 um north. No change to the outline or the pins.
   * - C5
     - Lower density at the mouths: the strips' mouths at 60% or 80%
       in place of 33%, blockages of 35% to 50% over the channels' ends,
       or padding of the cross product and the steering.
     - Worse in every trial: 1,797 to 40,095 tracks.
     - Not taken. The channels are full, so cells pushed out of the
       ends go into the strips or pile up elsewhere.
   * - C6
     - Spreading of the wide buses, or the rule on the SRAM buses.
     - Lower bus coupling. The address and enable nets held 39% of the
       base's bus coupling in run r69; the rule on them took the base's
       global route from 63 to 67 tracks in a trial, and revision B's
       from 329 to 1,101.
     - Taken in the base for its 207 address and enable nets, whose
       coupling share came out over release 1.4's in run r69 (0.1895
       against 0.1873). Not taken in revision B, whose share was under
       it (0.2065 against 0.2280).
   * - C7
     - Layer assignment of the long bank buses, or of the upper clock
       nets, to Metal4 and Metal5.
     - Fewer Metal3 tracks at the mouths, more on Metal5, which
       overflows there as well. With the upper clock nets kept to Metal4
       and Metal5 the global route ended at 59 and 346 tracks against 63
       and 329 (run r67).
     - Not taken, since the trial stayed within the noise of a single
       global route. The long bank buses were not tried on their own.
   * - C8
     - The clock rule on the leaf nets where room allows.
     - Lower leaf coupling. In revision B the 100 longest leaf nets held
       15% of the leaves' coupling in run r69, and the rule on the 91
       leaves that span 70 um or more took its global route from 329 to
       362 tracks in a trial.
     - Taken in revision B, whose leaf share came out over release 1.4's
       in run r69 (0.2223 against 0.2134). Not taken in the base (0.1022
       against 0.1642).

Run r17 found that the tree's rule cost 0.10 to 0.15 ns of global-route
setup slack in revision B through the crowded mouths, so the room comes
first (C3, C4) and the rule (C1) follows it.

Result of release 1.5
~~~~~~~~~~~~~~~~~~~~~

C1, C3 and C4 were taken in both revisions, C6 in the base and C8 in
revision B, and run r71 (``make signoff`` of a fresh clone of commit
313292a) signed all three levels off with them. Two faults of the flow
came to light in run r69 and were mended before it. The ECO rounds read
the constraints before sign-off's parasitics, so the port budgets counted
from the registers' arrivals of the stage before, and revision B's wave
output registers missed setup by 0.304 ns at sign-off while the ECO saw
+0.007 ns. The rounds now read the constraints again once the parasitics
are in. Revision B's legalization also left leaf buffers up to 475 um from
their sinks, where the north strip over the column had grown 23 um lower,
and one read capture's clock pin took 296 ps of slew. Revision B now
moves such buffers back to their sinks after each tree.

=================================== ============ ============ ============ ============
Figure                              Base 1.4     Base 1.5     Rev. B 1.4   Rev. B 1.5
                                    (r64, r66)   (r71)        (r64, r66)   (r71)
=================================== ============ ============ ============ ============
global route before detailed        1,549        73           2,267        406
routing (tracks over capacity)
first ECO round's global route      119          13           262          24
upper clock nets with the rule      151 of 1,076 938 of 938   0 of 911     929 of 929
their coupling                      2,764 fF     13.6 fF      5,312 fF     137 fF
leaf clock nets' coupling share     0.164        0.107        0.213        0.198
SRAM buses' coupling share          0.187        0.126        0.228        0.222
clock nets' total capacitance       37,817 fF    31,638 fF    39,339 fF    34,472 fF
power, SRAMs complete               46.03 mW     45.49 mW     46.55 mW     45.85 mW
below release 1.2 (complete)        10.35%       11.4%        10.96%       12.3%
clock tree power                    4.65 mW      4.29 mW      4.75 mW      4.17 mW
setup slack, slow                   +0.166 ns    +0.231 ns    +0.187 ns    +0.155 ns
hold slack                          +0.050 ns    +0.048 ns    +0.034 ns    +0.041 ns
=================================== ============ ============ ============ ============

Every goal of the release is met but one: the global routes still
overflow, in the base by 73 tracks at bank channel 1's mouths and in
revision B by 406 at the mouths of both channels and in the east strip,
and the first ECO rounds by 13 and 24. They stand in ``signoff/pending``
with their cause after the measures of run r67. The rule and the sizes
of the channels took the overflow down by 95% and 82%, and the clock
nets' lower capacitance gave back 0.5 and 0.7 mW of the power that the
SRAMs' complete basis added.

The pictures show the placement's wire demand behind the trees in the
base and in revision B, with the overflowing gcell edges of the global
route that detailed routing follows marked in white (run r71).

.. image:: images/congestion.png
   :width: 440

.. image:: images/congestion_doppler.png
   :width: 440

The upper clock nets' coupling falls nearly to nothing in sign-off's
figures because its extraction charges wires 0.42 um or more apart very
little coupling (run r69). What shows that the rule holds is the routed
spacing: in the base 180 um of the upper nets' 154,579 um run beside
another wire under 0.42 um, at most 5 um a net where a wire reaches a pin,
but for one net of 33 um, and in revision B 1,208 um of 167,066 um, 1,037
um of it on one net. The router wrote both as tapers, where it could not
keep the rule (run r70), and both stand in ``signoff/pending``.

Revision B: Doppler removal
---------------------------

Revision B removes the differential Doppler of the reflected channel before
its forward transform. A 32-bit numerically controlled oscillator (NCO)
steps once for every reflected sample that is written into a frame, and each
such sample is rotated by the NCO's phase through 12-bit cosine and sine.
The NCO's frequency and phase come from the ring as a second apply group
and are loaded at a frame boundary, either both or the frequency alone. Everything else, including the ports,
the pin order, the outline, the frame of 6,144 cycles and every target, is
the base revision's. The revision is built from the frozen base by patches
(*Verification of the delay-waveform correlator*, section *Revision B*).

NCO
~~~

The NCO holds a phase P and a frequency F, both 32 bits and taken modulo
2**32 (F read as signed gives Doppler of either sign, and
``F = f_D / 20 MHz * 2**32`` for a Doppler f_D at 20 Msps). It keeps
signal time: it steps once for every pair slot that frame_control closes,
so the phase follows the sample number n of the frame and not the number
of samples that arrived. frame_control writes every reflected sample that
arrives while the core runs and framing has started (after the first
epoch), with the slot's n, and none in the cycle in which a stop takes
effect. A slot closes when both samples are in or when its six-cycle window
ends, and the next sample of either channel opens the next slot. A window
that an epoch cuts short is not a closed slot. A reflected sample that
breaks the spacing while its slot's window is open is written into that
slot, and a missing one is not written. For each slot n:

- at the slot's reflected write with n = 0, if a Doppler group has reached
  the core since the last load, the group is loaded and used up. A full
  group sets ``P = NCO_PHASE`` and ``F = NCO_FREQ``, and a frequency-only
  group sets ``F = NCO_FREQ`` and leaves P to run on;
- every reflected write of the slot is rotated by the angle index
  ``m = P >> 22`` (the top ten bits of P);
- when the slot closes, ``P = (P + F) mod 2**32``.

So sample n of a frame that starts with a full load is rotated by exactly
``NCO_PHASE + n * NCO_FREQ``, and without a load P runs on from the
previous frame, so the phase is continuous across frame boundaries. The NCO
does not step while the core is stopped or before the first epoch. It does
step for the slots of a frame that is later abandoned by an epoch or
discarded, because those slots closed. A load is used by the first
reflected write with n = 0 after the group arrives, even if that frame is
abandoned later. A frame whose reflected sample 0 is missing is bad and
loads nothing, and the group waits for the next frame.

A tracking loop that updates its Doppler every frame uses the
frequency-only group, so that the phase stays continuous and frames with
the old and the new frequency add coherently within a period. A full group
sets an absolute phase, which the loop does when it starts or after a
gap. Either takes effect at the next frame boundary, in mid-period too.
Nothing waits for a period boundary.

Rotation
~~~~~~~~

The NCO has its own octant table of 129 entries with 12-bit cosine and
sine at full scale, ``Cd[k] = floor(cos(2*pi*k/1024) * 2047 + 0.5)`` and
``Sd[k] = floor(sin(2*pi*k/1024) * 2047 + 0.5)`` for k = 0 to 128 (Cd[0] is
2047, Sd[128] and Cd[128] are 1447). The octant rule of the twiddle table
maps m to ``(cd(m), sd(m))``. The reflected sample (i, q), 8 bits each, is
rotated by ``exp(-j*2*pi*m/1024)``:

- ``re = rshr(i*cd + q*sd, 11)``;
- ``im = rshr(q*cd - i*sd, 11)``.

A product is at most 128 * 2047, and ``|i*cd + q*sd|`` at most about
128 * 2047 * 1.42, so the result lies within -182 to +182 and never
saturates. It is sign-extended to W bits and written to the reflected
forward set in place of the sample. With F = 0 and P = 0, m is 0, cd is
2047 and sd is 0, so a sample x comes out as ``rshr(x * 2047, 11)``, which
is x for every 8-bit x (2047/2048 rounds back). The phase error of the
ten-bit angle is at most 2*pi/1024, which puts the largest spur near
-60 dBc, below the 8-bit samples' own quantization.

Pipeline and pairing
~~~~~~~~~~~~~~~~~~~~

The rotation sits on the reflected fill path between frame_control and the
reflected engine, so pairing, the epoch and the six-cycle window see the
samples exactly as in the base revision. It takes two cycles: the first
registers the sample, the index and the table's cosine and sine, the
second multiplies, adds and rounds into the fill register. The multiply
and add stage is the longest path of the revision (about 7.1 to 7.6 ns at
the slow corner as a carry-save tree and a prefix adder, so an array
multiplier with ripple adders would not fit), closely followed by the
first stage's load decision, phase mux and table. The direct fill write and the
engines' start pulse are delayed by the same two cycles in plain
registers, so both engines see the base revision's order of fill writes
and start, two cycles later. The start token needs no delay, since
frame_control holds it from one handover to the next. The engines lose no
slack, since fill and start move together. Only frame_control's busy check
sees the engines two cycles later, which leaves 411 of its 413 cycles of
margin, and the frame interval, the inverse time and every throughput
figure are unchanged. The unit's clock gate opens with a fill write or a
start and stays open until both have left the two stages.

Settings and resets
~~~~~~~~~~~~~~~~~~~

NCO_FREQ and NCO_PHASE are shadow registers of the ring node. APPLY bit 1
copies both into their committed copies (a full group), and APPLY bit 2
copies NCO_FREQ alone (a frequency-only group). The committed copy crosses
to the core in the same snapshot as the core group. settings_t gains
nco_freq, nco_phase and two flags, nco_load and nco_phase_load. The ring
node sets nco_load in a snapshot when a Doppler group of either kind was
applied since the last snapshot, and nco_phase_load when a full one was.
It sets both when the snapshot is the full copy that the core asks for
after a core reset, and when it carries the reset values after a ring
reset. A snapshot with nco_load at 0 leaves the NCO's waiting group alone.
In the core, the NCO keeps the last group that arrived with nco_load set
until a sample 0 uses it, and a newer one replaces it. A frequency-only
group that replaces a waiting full group keeps that group's phase load,
because the committed phase that it carries is the same. The waiting group
must be held in the core domain, because the snapshot may be loaded again
before the sample 0 comes.

A core reset clears P, F and the waiting group. The first snapshot that
the core receives after a core reset is taken as a Doppler group whatever
its nco_load flag, because every snapshot holds the whole committed copy.
That snapshot is the full copy that the core asks for, or an apply that
the ring node loaded before it saw the request, and either way the first
frame after the reset starts at the committed NCO_PHASE with the committed
NCO_FREQ. A ring reset returns both Doppler registers and their committed
copies to 0 and sends the reset values with nco_load set. The core stops
at its next frame boundary, as in the base revision. The group of zeros is
loaded at the first reflected write with n = 0 after it arrives, which can
be that of the last frame before the stop, unless a newer Doppler group
replaces it first.

In the ring node, the flags that mark a Doppler apply for the next
snapshot are set by APPLY bits 1 and 2 and cleared when a snapshot is
loaded. A
write whose APPLY byte lands in the cycle of a snapshot load goes with the
next snapshot, because the set wins over the clear and the snapshot takes
the committed copy as it was before the write.

Size and floorplan
~~~~~~~~~~~~~~~~~~

The revision adds about 480 flip-flops (514 in its first synthesis) (the two Doppler registers with
their committed copies, the snapshot and the core's waiting group, the NCO,
the rotator's two stages, and the two-cycle delay of the direct fill) and
four 8 x 12 multipliers with their adders and the octant table. From the
slow library's cell areas that is 56,000 to 65,000 um2, 8.1 to 9.4% over
the base netlist's cell area, which puts the utilization at 55.2 to 55.8%
against the limit of 56%. The first synthesis of the revision measured
60,500 um2 more than the base (scan flip-flops counted), which is 55.6%. The plan put the NCO and the rotator in the north
strip between the reflected sample pins and the reflected engine's fill
registers at the east edge. The strip had no room for them, so they are
left to the placer, which spreads the NCO's registers from the north strip
into the center column (x 545 to 1,738 um, y 828 to 1,482 um, run r13) and
puts the direct fill's delay by the direct engine. The outline, the pins,
the macros, their keep-outs and the power grid are the base revision's,
taken from the base's floorplan database. The revision's cells need 0.805
of the free rows, against 0.74 for the base. With the spare cells, which it
shares with the base (*Spare cells*), it stands at 55.94% (run r29).

Layout
~~~~~~

Revision B keeps the base's stage scripts from floorplan to placement and
from routing to fill. Its floorplan, placement, clock trees, timing repair
and ECO have stages of their own, and a stage after the ECO routes again the
nets of any routing violation that the ECO leaves.

Room in the bank channels. The revision's cells need 0.805 of the free rows
against 0.74 for the base, and placement left bank channel 1 at 77% of its
rows against 71% in the base (run r18). The clock trees, repairs and hold
buffers then filled its rows, and legalization moved some 340 cells 200 to
600 um, across the memories into the engine channels and the north strip:
leaf buffers of the read captures, drivers of memory inputs and cells of
the late paths among them. The revision's floorplan therefore puts fixed
filler cells on 16% of bank channel 1's inner rows and 10% of bank channel
0's, evenly spread; the rows of the read captures at the memories' pins
stay free. Placement works around them, and the revision's placement stage
takes them out again, so that the trees and repairs find room where they
need it (run r21). Far moves fell to about 60 cells, and the worst register
clock slew on estimates at the tree stage from 635 to 93 ps.

Clock trees. With the cells on 0.81 of the free rows, the layout tool's
repairs move registers that a clock tree already serves, and the tree
builder moved 153 registers away from the leaf buffers that it had placed
for them (runs r16 and r17). The trees are therefore built twice in the
global-route stage. A first tree holds room while the electrical repair
runs, and the tree is built again where the registers then stand, with the
clock offsets of the read captures and sum registers after it. The timing
repairs that follow move no cells, and hold repair holds the registers at
their sites, so that tree stays. A third build behind the repairs, as the
flow made it before, came out deep on the mended RTL, with 2,142 buffers
and a clock group 1.1 mW larger (runs r74 and r78). The tree builder gives
the trees' nets no non-default rules.

Tie cells. Synthesis ties every constant input to one tie-high and one
tie-low cell, and the tree builder gave each memory pin a tie cell of its
own: 3,842 tie cells, 27,900 um2 or 2.1% of the free area (run r22), which
took the final utilization over the bound of 62%. Revision B's global-route
stage gives each tie cell the loads of one tile, up to a group size, and
keeps its net whole. Groups of 16 in 40 um tiles left 1,069 tie cells (run
r25) with 8 loads on average, because a tile holds few memory pins. Groups
of 32 in 80 um tiles leave 464 (trial r31).

With the spares in place and ties shared by 16 in 40 um tiles, the final
layout came out at 62.61% (run r30), over the bound. Sharing by 32 in 80 um
tiles brought it to 61.56% (trial r31, run r33). Smaller repair margins at
the tree stage and at the memory inputs were tried with it and left setup
misses (trial r31, run r32), so the margins stay as they were. The ECO's
electrical repair keeps 10% of each load limit in hand, after a buffer that
it put on a 1,900 um net between the bank channels drove 315 fF against
300 fF (run r29).

Scan inputs behind the clock offsets. The registers behind the clock
offsets (the inverse engine's read captures and the accumulator's sum
registers) take their scan inputs from registers whose clocks come about
0.45 ns earlier, often right beside them. The ECO's hold repair met these
paths on its own parasitics, and sign-off read three of them at down to
-0.031 ns (run r33), also where the repair kept a larger margin on those
registers (trial r34). Revision B's ECO therefore puts a delay cell
(sg13g2_dlygate4sd2_1) in front of the scan input of each of these
registers. A scan input carries no functional data, and in shift mode it
has the whole 40 ns period.

ECO. The ECO repairs on the parasitics of sign-off's first extraction, as
the base's does. The layout tool also cures nets into memory pins that
switching neighbours could slow, which no limit here asks for: in run r22
such a cure moved the driver of a memory input 190 um and left the pin over
its slew limit. Revision B's ECO takes these cures off (trial r23).
Crosstalk is not analysed in this project. The hold buffers and the routing
behind the ECO's repairs took up to 0.06 ns from a read capture's setup
(run r25), so the ECO's setup repair aims at 0.1 ns.

Run r35 signed revision B off on this flow with the spares and decap cells
(``SIGNOFF PASS``, every check that applies) at a final utilization of
61.75% (61.35% without the spares). Release 1.0's layout, without them,
had passed in run r26 at 61.76%.

Revision B1: Doppler load status
--------------------------------

Revision B1 adds STATUS bit 6, DOPPLER_LOADED, and reads IDENTITY as
revision 3 (*Interface of the delay-waveform correlator*, section *Revision
B1: Doppler load status*). It is made as a change of revision B's final
layout in the metal and via layers alone: every cell, decap and fill cell
of revision B stays where it is, and the new logic is built from the spare
cells.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The NCO's ``load`` (a Doppler group taking effect at a reflected sample 0)
becomes status event 6 of the settings control, so it travels to the ring
node in the status snapshot like every other event. Four registers carry
it:

================================== ====== =======================================
Register                           Clock  Job
================================== ====== =======================================
settings_control.status_events[6]  clk    the event, one cycle after the load
status_crossing.events_seen[6]     clk    held until a snapshot takes it
status_crossing.take_events[6]     clk    the snapshot's copy, no reset
ring_node.status_sticky[6]         ring   DOPPLER_LOADED, cleared by a write of 1
================================== ====== =======================================

STICKY_BITS gains bit 6, so the ring node's read mux returns the bit, and
IDENTITY becomes 0x44574303. status_events[6] sits behind the frame
control's clock gate, which is open while the core runs. A load needs a
framed reflected sample, which only comes while the core runs, so the gate
needs no new enable.

What revision B's netlist already holds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of revision B kept status_events[6] and status_sticky[6] as scan
flip-flops with their data inputs tied low, and events_seen[6] with its
whole logic: it ORs status_events[6] in and joins the transfer decision
(``changed``). It removed take_events[6], whose only load was masked by
STICKY_BITS. So the change needs new logic in four places:

- status_events[6]/D, cut from its tie-low net, takes the NCO's load;
- take_events[6] is built from a spare flip-flop, loaded with
  events_seen[6] OR status_events[6];
- status_sticky[6]/D, cut from its tie-low net, takes
  ``(status_sticky[6] AND NOT clear) OR (take AND take_events[6])``;
- read value bit 6 gains ``(address = STATUS) AND status_sticky[6]``, and
  read value bit 0 gains ``address = IDENTITY``.

Finding the nets
~~~~~~~~~~~~~~~~

Synthesis names the gates between registers as it likes, so the change is
located by logic function. A script (scripts/eco_nets.py) simulates every
net of revision B's final netlist on 2,048 random register states and keeps
the nets that equal the signal that the change needs, written from
registers with RTL names: the NCO's load (from the framed reflected valid
and index and the NCO's ``waiting``), the STATUS write strobe and write
data bit 6, ``take``, and the read address decodes of STATUS and IDENTITY.
The points where the read terms join are found the same way: the pin in
front of read_shift[b] whose net, ORed with a new term (or, for an
inverted net, ANDed with its inverse), makes the register load its old
value ORed with that term and leaves every other value alone. Bit 6 joins
at the a22oi in front of read_shift[6] (an OR), bit 0 at the o21ai in
front of read_shift[0], whose input is an inverted part of the read value.
Where several nets compute a signal, the ECO takes the one nearest to the
new gate that has room for one more load under the kit's fanout limit of 8.
A match on random states is not a proof. The proofs of B1's final netlist
against its RTL (sign-off's equiv and rtl checks, and the team's
equivalence checker) are what show that the nets were the right ones.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

Each new gate takes the free spare of its type nearest to the logic it
serves (the register that it feeds, or the pin where it joins), in the
order of the table. A group holds one NAND2, one NOR2 and one MUX2, so the
eight two-input functions are spread over three groups, with the MUX2 used
as an AND or OR where the polarities call for it. On release 1.6's
revision B (runs r80 and r84):

======================= ======================================= ================= =========
Gate                    Function                                Spare             Distance
======================= ======================================= ================= =========
buffer of the load      drives the 546 um to status_events[6]   spare_east_5_9    67 um
take_events[6]          sg13g2_dfrbp_1, Q_N used                spare_north_4_11  183 um
NOR2, inverter          events_seen[6] OR status_events[6]      spare_north_4_2/7 31, 16 um
MUX2                    NOT (write strobe AND data bit 6)       spare_north_5_5   185 um
NAND2                   NOT (status_sticky[6] AND NOT clear)    spare_north_5_1   174 um
NOR2                    take AND take_events[6]                 spare_north_5_2   176 um
MUX2                    next status_sticky[6]                   spare_east_6_5    239 um
NAND2                   NOT ((address = STATUS) AND bit 6)      spare_east_6_1    148 um
MUX2                    read value bit 6                        spare_east_5_5    367 um
inverter, NOR2          read value bit 0 at IDENTITY            spare_east_6_6,   77, 65 um
                                                                spare_east_6_2
======================= ======================================= ================= =========

The first layout of release 1.6's revision B took the same twelve spares
(run r74), and release 1.5's ten of them (run r71). The spare flip-flop's
clock comes from the leaf net of take_events[10] (five loads before, six
after), which the change extends to 220 um. Like revision B's other
leaves that span 70 um or more, it then takes the clock rule, so its new
route keeps twice the minimum spacing.

Release 1.2's revision B placed the ring node beside group west_6, and
its B1 took six spares there (run r38). The gated revision B placed it
further east, so the same stage took groups north_4, north_5, east_5 and
east_6.

The distance is from the gate's anchor to the spare, along the axes. The
MUX2s that need a constant 1 take it from the nearest shared tie-high cell.

Clock, reset and crossing of take_events[6]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

take_events[6] is a register of the status snapshot: it is loaded on the
snapshot's gated clock in the same cycle as every other take_* register,
only while the handshake is idle, and the ring side reads it in the cycle
in which its synchronized request rises. The spare's CLK is wired to the
leaf net of the snapshot's clock tree that clocks take_events[10], the
nearest take_* register whose leaf has room (5 loads, then 6). Like every
take_* register it has no reset in the RTL, so its RESET_B goes to the
tie-high net that holds take_events[10]'s RESET_B, and it is unknown after
a reset until the first snapshot loads it, as its neighbours are.
status_sticky[6] keeps its own clock and the ring reset. Sign-off's
crossing rule for the snapshot names the take_* registers, and revision
B1's configuration adds the same rule for the spare by its instance name,
because a spare keeps the name that the floorplan gave it.

The pictures show the final layout of run r84 with the nets that the
change routed in green: the whole block, and the area of the twelve used
spares, which are drawn in purple.

.. image:: images/b1_layout.png
   :width: 480

.. image:: images/b1_change.png
   :width: 480

Timing, wires and masks
~~~~~~~~~~~~~~~~~~~~~~~

The plan's wire is the half perimeter of each net's pins, and its slack is
taken on placement estimates before routing. The measured figures are the
routed wire and the slack on the parasitics that sign-off extracted, with
the same 5% OCV and clock uncertainty (run r84, on run r80's revision B,
which the clock power pass and the second ECO round made):

===================== ========= ========= ======== ======== ======= =======
New net               Plan wire Routed    Setup    Setup    Hold    Hold
                      (um)      (um)      plan     measured plan    measured
===================== ========= ========= ======== ======== ======= =======
b1_loaded             537       546       4.539    4.530    0.890   0.719
b1_take_event_6_d     16        16        6.963    6.915    0.158   0.131
b1_take_event_6_n     420       426       6.159    5.892    --      --
b1_status_sticky_6_d  239       243       6.159    5.892    0.653   0.642
b1_read_value_6       367       420       27.129   26.041   0.776   0.829
b1_read_part_0_n      65        74        28.075   27.506   0.496   0.478
===================== ========= ========= ======== ======== ======= =======

Slacks are in ns, setup at the slow corner and hold at the fast one. Paths
from take_events[6] into the ring domain are held to one core period by the
constraints and have no hold check, like every crossing. The core's load
path is the only one in a fast clock, and it keeps 4.5 ns.

The change touches 35 nets, the same kinds as on release 1.2's revision
B (12 new ones, the nets that gain or lose a pin among them the tie nets
that held status_events[6] and status_sticky[6], and the spare groups'
tie nets). The router takes every other routed signal and clock net of
the design as its first nets, which are routed first and give way last, so
the change's nets take the free tracks around them. B1's goal allows 80
nets routed again, the 35 of the plan and 45 for neighbours that the
router moves; sign-off counts 53, the 35 and 18 neighbours, where the
router's first pass left 78 violations (run r84). The routed layers are
Metal1 to Metal5 and Via1 to Via4, so nine masks are made again (``make
doppler-b1-masks``). Revision B's worst path, the NCO phase path from the
reflected fill index register, goes from +0.156 to +0.133 ns in B1, since
B1 takes the NCO's load from its logic. The worst hold stays at +0.055 ns,
the power grows by 0.001 mW and the worst clock slew at a register pin
stays at revision B's 74 ps (run r84).
