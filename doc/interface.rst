Interface of the delay-waveform correlator
==========================================

The correlator (top module ``correlator``) takes the direct and the reflected
sample streams of the receiver, and returns delay waveforms on a 32-bit
stream. It is controlled through a register node on the receiver's
daisy-chained register ring. This page gives everything that is visible at
the ports and registers. The testbench and the reference model are written
from it.

Ports
-----

All pins are on the north edge, in the order of this table from west to
east. Within a sample group the I and Q bits alternate, bit 0 first
(``direct_i[0]``, ``direct_q[0]``, ``direct_i[1]`` and so on).

=================== ===== ====== ========= ==============================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ==============================================
ring_clk            in    1      --        register ring clock, 30 MHz
ring_rst_n          in    1      async     ring domain reset, active low
ring_in_valid       in    1      ring_clk  ring byte valid
ring_in_data        in    8      ring_clk  ring byte
direct_valid        in    1      clk       direct sample valid
direct_i, direct_q  in    8, 8   clk       direct sample, two's complement
reflected_valid     in    1      clk       reflected sample valid
reflected_i, _q     in    8, 8   clk       reflected sample, two's complement
epoch               in    1      clk       frame epoch strobe from the time base
clk                 in    1      --        core clock, 120 MHz
rst_n               in    1      async     core domain reset, active low
test_mode           in    1      static    1 in scan test: reset synchronizers bypassed
scan_en             in    1      clk       scan shift enable
scan_in             in    8      clk       scan chain inputs (chain 7 on ring_clk)
scan_out            out   8      clk       scan chain outputs (chain 7 on ring_clk)
wave_valid          out   1      clk       waveform word valid
wave_last           out   1      clk       last word of a dump
wave_data           out   32     clk       waveform word
wave_ready          in    1      clk       waveform word accepted
ring_out_valid      out   1      ring_clk  ring byte valid
ring_out_data       out   8      ring_clk  ring byte
=================== ===== ====== ========= ==============================================

In functional mode ``test_mode`` and ``scan_en`` are held at 0. In the RTL
the scan outputs are tied to 0. The chains are stitched after synthesis.

Sample streams
--------------

Each channel delivers one sample in every cycle in which its valid is high.
Samples are expected every six cycles (20 Msps). The two channels are not
required to be simultaneous, but the n-th sample of each channel after an
epoch must fall within six consecutive cycles (a skew of 0 to 5 cycles
either way).

``epoch`` is a one-cycle strobe. The first sample of each channel in the
epoch's own cycle or later is sample 0 of a new frame. A frame is 1,024
sample pairs. Framing then runs on without epochs: sample 1,024 of a channel
is sample 0 of the next frame. An epoch that arrives while a frame is
partly filled (at least one sample of the frame has arrived on either
channel) abandons that frame and sets EPOCH_RESTART. An epoch that arrives
exactly at a frame boundary changes nothing.

Spacing is measured from the previous sample of the same channel, and
restarts at an epoch.

Pairing. A pair window opens in the cycle in which a sample arrives on
either channel while no window is open, and covers that cycle and the five
after it. The pair is complete when the other channel's sample arrives in
the window (in the same cycle or up to five cycles later). A window that
closes without the other sample is a pair error: the frame is marked bad,
PAIR_ERROR is set and the pair counts as one pair of the frame. A complete
pair closes its window, and the next sample of either channel opens a new
one. The epoch closes an open window without an error.

Spacing. Two samples of one channel less than six cycles apart are a
spacing error: the frame is marked bad and SPACING_ERROR is set.

The correlator only frames while it runs (CONTROL.run applied as 1, see
below). After run becomes 1, and after every stop, framing waits for the
next epoch.

Frames, periods and dumps
-------------------------

A completed frame (1,024 pairs) is handed to the forward transforms. If the
transforms are still busy with the previous frame, the new frame is
discarded, ENGINE_BUSY is set, and it does not count towards the period.
Every frame that is handed over counts as one frame of the coherent period,
whether it is good or bad. A bad frame is transformed but not accumulated.

A coherent period is PERIOD frames (2 to 64). Its first good frame writes
the accumulator without reading it, and later good frames add into it. At
the end of the period's last frame the two accumulator sets swap, and the
inverse transform and power pass run on the finished set. A period with no
good frame gets no inverse transform and no pass.

A dump interval is DUMP_PERIODS coherent periods (1 to 255). The power pass
of each period adds the period's power into the power memory. The first
accepted pass of the interval overwrites the memory. After the interval's
last period, the memory is sent on the waveform stream, provided that at
least one pass of the interval was accepted. Otherwise the dump is skipped,
but its index is used up.

A pass never waits. A pass falls due 9,320 cycles after the swap of its
set, at the first lag of its last inverse stage. If the previous dump has
not yet been read out of the power memory by then, the pass is dropped,
DUMP_OVERRUN is set and the dropped-pass count rises. A dump has been read
out of the power memory once no more than its last four words are left for
the port. A dropped pass still counts as a period of its interval.

Settings travel with their data. A frame uses the FWD_SCALE, STEER_DELTA
and PROD_SHIFT that were in force when its transform started. A finished
accumulator set is transformed and cut with the INV_SHIFT and INV_SCALE of
its period. A dump interval uses the PWR_SHIFT and DUMP_PERIODS in force at
its first period.

Waveform stream
---------------

A dump is 1,025 words on ``wave_data``: one header word, then the power of
lags 0 to 1,023 in order. ``wave_last`` is high with lag 1,023. A word
moves in each cycle in which ``wave_valid`` and ``wave_ready`` are both
high. ``wave_valid`` never falls before its word is taken, except by a core
reset. The data and ``wave_last`` are stable while ``wave_valid`` is high
and ``wave_ready`` low.

Header word:

========= ============ ==========================================================
Bits      Field        Meaning
========= ============ ==========================================================
31:16     dump index   index of the dump interval since the core reset, from 0,
                       wrapping at 65,536. Skipped dumps use up an index.
15:8      dropped      passes dropped since the previous header was built,
                       saturating at 255 (a header is built when its dump
                       starts)
7:0       saturation   a stage that saturated on this dump's data (bit order of
                       STATUS[15:8])
========= ============ ==========================================================

Lag words are unsigned 32-bit power values. The lag of the power peak is
the delay of the reflected channel behind the direct channel, in samples,
plus the steering delay (STEER_DELTA / 64 lags), modulo 1,024.

Register ring
-------------

The ring carries packets of six bytes on consecutive ``ring_clk`` cycles with
``ring_in_valid`` high. Packets are separated by at least one cycle with
valid low. A drop of valid ends a packet. A packet of fewer than six bytes is
forwarded as it is and ignored by the node.

=========== ====================================================================
Byte        Contents
=========== ====================================================================
0           destination node address (this node: 0x10)
1           bit 7 write (1) or read (0), bit 6 response, bits 5:0 register address
2 to 5      32-bit data, most significant byte first
=========== ====================================================================

The node delays every byte by exactly two ``ring_clk`` cycles, so
``ring_out_valid`` and ``ring_out_data`` repeat the input two cycles later,
gaps included. A request to this node (address 0x10, response bit 0) is
answered in place: the node sets the response bit as it forwards the
command byte. For a read it replaces bytes 2 to 5 with the register's value
as it was when the command byte arrived. For a write the data passes
unchanged and the register takes the new value when byte 5 arrives. Writes
to read-only or reserved addresses are acknowledged and ignored, and reads
of reserved addresses return 0. Responses, and packets for other nodes, pass
unchanged. Because the node forwards the command byte before it knows the
packet's length, a short request may leave with its response bit set and
part of a read value in it. It writes nothing. In a packet longer than six
bytes the write happens at byte 5 and the later bytes pass unchanged.
Between packets ``ring_out_data`` holds no defined value.

Register map
------------

Settings are written to shadow registers and take effect in one group when
APPLY is written. The group that is applied last is kept in the ring
domain as the committed copy (addresses 0x11 to 0x19), and the core only
ever receives committed values.

======= ============= ====== ========== ===========================================
Address Name          Access Reset      Fields
======= ============= ====== ========== ===========================================
0x00    IDENTITY      RO     0x44574301 bits 7:0 revision (1)
0x01    CONTROL       RW     0          bit 0 run
0x02    PERIOD        RW     2          bits 6:0 frames per coherent period, 2 to 64
0x03    DUMP_PERIODS  RW     1          bits 7:0 coherent periods per dump, 1 to 255
0x04    FWD_SCALE     RW     0x3FF      bit s-1 halves the output of forward stage s
0x05    STEER_DELTA   RW     0          bits 15:0 steering phase step per bin, signed
0x06    PROD_SHIFT    RW     0          bits 4:0 right shift of the cross products
0x07    INV_SHIFT     RW     0          bits 4:0 right shift that cuts the inverse input
0x08    INV_SCALE     RW     0x3FF      bit s-1 halves the output of inverse stage s
0x09    PWR_SHIFT     RW     0          bits 4:0 right shift of the lag power
0x0A    NCO_FREQ      --     --         reserved for the Doppler group of revision B
0x0B    NCO_PHASE     --     --         reserved for the Doppler group of revision B
0x0C    APPLY         RW     0          write: bit 0 applies the core group (bit 1 is
                                        reserved for the Doppler group). Read: bit 0
                                        is 1 while a committed group has not yet
                                        reached the core, or while the
                                        core asks for a copy. Bit 0 also reads 1
                                        while the core is in reset
0x0D    STATUS        RW1C   0          sticky bits, see below; write 1 to clear
0x0E    COUNTS        RO     0          bits 15:0 dump intervals ended, bits 23:16
                                        passes dropped (saturating at 255)
0x0F    FRAMES        RO     0          frames accumulated since the core reset
0x10    PERF          RW     0          bits 15:0 longest frame-to-frame interval,
                                        bits 31:16 longest inverse time, in cycles,
                                        saturating at 0xFFFF; any write clears both
0x11    ..0x19        RO                committed copies of 0x01 to 0x09
0x1A    ..0x1B        --                reserved for the committed Doppler group
======= ============= ====== ========== ===========================================

Unused bits read 0. The shadow registers read back what was written, masked
to their fields. A write to PERF in the ring cycle in which new figures
arrive keeps the new figures. After a core reset PERF reads 0 until the core
measures again.

STATUS bits:

===== ================= ===========================================================
Bit   Name              Set when
===== ================= ===========================================================
0     SPACING_ERROR     two samples of one channel came less than six cycles apart
1     PAIR_ERROR        a pair window closed without the other channel's sample
2     ENGINE_BUSY       a frame completed while the forward transforms were busy
3     EPOCH_RESTART     an epoch abandoned a partly filled frame
4     CONFIG_ERROR      an apply was refused (PERIOD or DUMP_PERIODS out of range)
5     DUMP_OVERRUN      a pass was dropped because a dump was unfinished
8     SAT_FWD_DIRECT    a forward stage of the direct channel saturated
9     SAT_FWD_REFLECTED a forward stage of the reflected channel saturated
10    SAT_STEER         the steering rotation saturated
11    SAT_PRODUCT       a shifted cross product saturated to 32 bits
12    SAT_ACCUMULATE    an accumulation saturated at 32 bits
13    SAT_INV_CUT       the cut of an accumulated part to 16 bits saturated
14    SAT_INVERSE       an inverse stage saturated
15    SAT_POWER         a power accumulation saturated
16    RUNNING           live, not sticky: the core runs. Set when a group with run 1
                        reaches the stopped core, cleared when a stop takes effect
17    CORE_READY        live, not sticky: the core holds a full copy of the settings
===== ================= ===========================================================

Only events of accumulated frames set the saturation bits, and only dropped
passes set DUMP_OVERRUN. A status event and a write of 1 to the same bit in
the same ring cycle leave the bit set.

The PERF figures are measured by the core. The frame interval is the number
of cycles between the last accumulation writes of two consecutive
accumulated frames. An interval that spans a stop is not measured. The inverse time is the number of cycles from the swap of a set
(after the last bin of its period's last frame) to the last power write of
its pass. It is exactly 10,350 cycles for every accepted pass, and a
dropped pass is not measured. Status, counts and PERF reach the ring
domain within 64 ``ring_clk`` cycles.

Applying settings
-----------------

A write of 1 to APPLY bit 0 checks the shadow PERIOD (2 to 64) and
DUMP_PERIODS (1 to 255). If either is out of range the apply is refused:
the committed copy is unchanged and CONFIG_ERROR is set. Otherwise the
shadows 0x01 to 0x09 become the committed copy in one ring cycle, and the
copy is sent to the core.

The core takes a committed group:

- at once, while it is stopped;
- while it runs, at the next coherent period boundary, that is, when the
  first frame of a new period starts its transform. A group that sets run to
  0 stops the core at the next frame boundary instead: the frame being
  filled is completed and handed over, and no new frame starts. That frame
  keeps the FWD_SCALE, STEER_DELTA and PROD_SHIFT in force before the
  group. If the samples stop in mid-frame, such a group waits for the frame
  to complete or for an epoch.

A group reaches the core within 16 ``ring_clk`` cycles of the ring cycle in
which byte 5 of its APPLY packet arrives at ``ring_in_data``, when no reset
is under way. If a second group is committed before the core has taken the
first, the core takes only the newer one.

Stopping abandons the partly accumulated period and the partly summed dump
interval, which uses up no dump index. If the frame completed at a stop is
the last of its period, the period is not abandoned: the sets swap, its
pass runs, and its dump is sent if its interval ends there. A transform,
pass or dump already under way finishes.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-stage synchronizer. The logic acts first on the
third rising edge of its clock after the pin rises, so a ring byte, sample
or epoch on the second edge is ignored as if in reset. The minimum length of
each reset is two cycles of its own clock (16.7 ns for ``rst_n`` and 66.7 ns
for ``ring_rst_n``). Both resets must be asserted together at power-up.

A core reset alone (``rst_n``):

- clears all core state: framing, both transforms, the accumulator and
  power-pass control, the output FIFO, counts and PERF. Memory contents are
  not cleared, and are never read before they are overwritten;
- drops ``wave_valid`` at once, even in the middle of a dump (the receiver
  sees a dump without ``wave_last``; the next dump starts with a header whose
  index restarts at 0);
- ignores samples, epochs and ``wave_ready`` until the core is out of reset
  and holds a full copy of the committed settings, which it requests from the
  ring domain. It then runs if the committed run bit is 1, starting at the
  next epoch.

A ring reset alone (``ring_rst_n``):

- returns the shadow registers, the committed copy, STATUS, COUNTS, FRAMES
  and PERF to their reset values. COUNTS and FRAMES read 0 until the core's
  next status transfer, within 64 ``ring_clk`` cycles after the reset ends,
  and then show the core's totals again;
- drops packets: ``ring_out_valid`` is 0 during the reset, and a packet whose
  first byte arrives before the node has left reset is dropped whole;
- sends the reset values (run 0) to the core, which takes them at its next
  frame boundary and stops. A transfer to the core that the reset
  interrupts is completed or repeated, and never delivers a value that was
  not committed.

Requests that meet
------------------

=============================================== =======================================
Case                                            Outcome
=============================================== =======================================
ring write to a shadow while the core takes a   the core gets the committed copy; the
group                                           shadow write does not reach it
APPLY while a previous group is on its way      the newer group wins; the core may see
                                                the older one for one boundary
status read while status is updated             the old or the new value, never a mix of
                                                the two within one register
STATUS write 1 in the cycle of a new event      the bit stays set
dump read against a power pass                  the pass is dropped (DUMP_OVERRUN)
fill and transform on one forward engine        never meet: they use the two sets
the two ports of a 2P macro                     never on one address: a transform reads
                                                and writes back only its own butterfly
wave_ready high with wave_valid low             ignored
epoch in the same cycle as a sample             the sample is sample 0 of the new frame
epoch and a pair window that is open            the window closes without an error
=============================================== =======================================

Revision B: Doppler registers
-----------------------------

Revision B has the same ports and the same register map, with the
reserved addresses put to use. IDENTITY reads 0x44574302 (revision 2).

======= ============= ====== ========== ===========================================
Address Name          Access Reset      Fields
======= ============= ====== ========== ===========================================
0x0A    NCO_FREQ      RW     0          bits 31:0 phase step per reflected sample,
                                        in units of 2**-32 of a turn
0x0B    NCO_PHASE     RW     0          bits 31:0 phase of sample 0 of the frame
                                        that loads the group, in units of 2**-32
                                        of a turn
0x0C    APPLY         RW     0          write: bit 0 applies the core group, bit 1
                                        the Doppler group (frequency and phase),
                                        bit 2 the Doppler frequency alone, in one
                                        write if several are 1. Read: bit 0 is 1
                                        while a
                                        committed group of either kind has not
                                        yet reached the core, or while the core
                                        asks for a copy
0x1A    NCO_FREQ      RO     0          committed copy of 0x0A
0x1B    NCO_PHASE     RO     0          committed copy of 0x0B
======= ============= ====== ========== ===========================================

A write of 1 to APPLY bit 1 copies NCO_FREQ and NCO_PHASE into their
committed copies in one ring cycle and sends them to the core as a full
group. A write of 1 to bit 2 copies NCO_FREQ alone and sends a
frequency-only group, and a write with both bits sends a full group. A
Doppler group is never refused, and an apply of the core group that is
refused (CONFIG_ERROR) in the same write does not stop it.

The reflected sample n of every frame is rotated by ``exp(-j*2*pi*m/1024)``
where m is the top ten bits of the NCO's phase, as the specification
defines it (*Delay-waveform correlator: specification*, section *Revision
B: Doppler removal*). The phase advances by NCO_FREQ once per sample slot
of a frame, continuously across frames, whether or not the reflected
sample of the slot arrived. A reflected sample that breaks the six-cycle
spacing while its slot's window is open falls into that slot and is
rotated by the same phase.

A Doppler group takes effect at the first reflected sample 0 that is
written after the group has reached the core. After a full group that
sample is rotated by NCO_PHASE, the next by NCO_PHASE + NCO_FREQ, and so
on. After a frequency-only group the phase runs on and only its step
changes. A Doppler group reaches the core as fast as the core group (see
*Applying settings*), so a group whose APPLY byte 5 arrives at least 16 ring cycles (533 ns) before
the reflected sample 0 of a frame takes effect at that frame, and one whose
byte 5 arrives after that sample takes effect at the next frame. In
between, either frame may load it. The group takes effect in the same way
while the core runs, while it is stopped, and in the middle of a coherent
period. A second Doppler group that reaches the core before a sample 0 has
used the first replaces it, except that a frequency-only group keeps the
phase of a waiting full group.

Resets in revision B:

- a core reset clears the NCO. The first settings transfer that the core
  receives after the reset carries the committed Doppler group, so the
  first frame after the reset starts at the committed NCO_PHASE with the
  committed NCO_FREQ;
- a ring reset returns NCO_FREQ, NCO_PHASE and their committed copies to 0
  and sends the zeros to the core with the other reset values. The core
  stops at its next frame boundary. The zeros are loaded at the first
  reflected sample 0 after they arrive, which can be that of the last frame
  before the stop, and otherwise that of the first frame after the core
  runs again, unless a newer Doppler group has been applied.

Requests that meet in revision B:

=============================================== =======================================
Case                                            Outcome
=============================================== =======================================
Doppler group reaching the core in the cycle of the group waits for the next frame's
a reflected sample 0                            sample 0
APPLY with bits 0 and 1 in one write            one transfer carries both groups
APPLY bit 1 while the core group is on its way  both reach the core; neither is lost
APPLY bit 1 in the ring cycle in which a        the Doppler group goes with the next
transfer to the core is loaded                  transfer; it is never lost
APPLY bit 0 in the first ring cycles after a    the core still starts its first frame at
core reset ends                                 the committed Doppler group
=============================================== =======================================

Revision B1: Doppler load status
--------------------------------

Revision B1 is revision B with one status bit added, so that the tracking
processor can tell at which frame a Doppler group took effect. Ports and
register map are those of revision B, except for these two registers.

======= ============= ====== ========== ===========================================
Address Name          Access Reset      Fields
======= ============= ====== ========== ===========================================
0x00    IDENTITY      RO     0x44574303 bits 7:0 revision (3)
0x0D    STATUS        RW1C   0          bit 6 DOPPLER_LOADED, as below, and the
                                        bits of revision B
======= ============= ====== ========== ===========================================

DOPPLER_LOADED is sticky and is cleared by a write of 1, like the other
STATUS bits. It is set when a Doppler group takes effect at a reflected
sample 0. Every kind of group counts: a full group, a frequency-only group,
the committed group that the core loads after its reset, and the zeros that
a ring reset sends. The event is carried to the ring domain with the other
status events, so the bit is set within 64 ``ring_clk`` cycles of the
reflected sample 0 that loaded the group.

A group whose APPLY byte 5 arrives less than 16 ring cycles before a
reflected sample 0 may take effect at that frame or at the next one. The
tracking processor tells the two apart as follows. It clears DOPPLER_LOADED
(a write of 0x40 to STATUS) no later than the APPLY write, and reads STATUS
at least 64 ring cycles after the reflected sample 0 of the frame in
question. If bit 6 is set the group took effect at that frame, otherwise it
takes effect at the next one, unless a newer group replaces it before that
sample 0. For example, with samples every six cycles a
frame lasts 51.2 us, so a read 2.2 us after the frame's sample 0 is late
enough.

Resets in revision B1:

- a core reset clears a load event that the core has not yet handed to the
  ring domain. The committed group that the core loads at its first
  reflected sample 0 after the reset sets the bit again;
- a ring reset clears DOPPLER_LOADED with the rest of STATUS. A transfer
  from the core that reaches the ring domain after the reset has ended
  still sets the bit, so an event from shortly before the reset may show.
  The zeros that the reset sends set the bit when they are loaded.

Requests that meet in revision B1:

=============================================== =======================================
Case                                            Outcome
=============================================== =======================================
group load in the core cycle in which a status  the event goes with that transfer
transfer is loaded
group load while a status transfer is under way the event goes with the next transfer
STATUS write of bit 6 in the ring cycle in      the bit stays set
which a transfer with the event arrives
STATUS write of bit 6 in an earlier ring cycle  the bit is cleared, then set again by
than the transfer with the event                the transfer
two loads before one status transfer            one event, the bit is set once
core reset asserted while an event waits for a  the event is lost; the load after the
transfer                                        reset sets the bit
ring reset asserted while a transfer with the   the event is lost if the transfer
event is on its way                             arrives before the reset ends
=============================================== =======================================
