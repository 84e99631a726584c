Verification plan
=================

The top-level testbench ``tb/correlator_tb.sv`` is self-checking and is
written from the interface document. It drives the sample streams, the
epoch and the ring, receives the waveform stream, and compares every dump
with the reference model's output. The reference model
``model/correlator_model.py`` is bit-accurate to the arithmetic of the
specification and generates the cases in ``tests/cases/``.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of files for ``$readmemh``, one
32-bit hexadecimal word a line, written by the model (``make model``):

============== ==================================================================
File           Contents
============== ==================================================================
setup.hex      ring writes before the run, as address and value pairs, ending with
               the word FFFFFFFF; the last pair is normally the APPLY write
stimulus.hex   one word a sample pair: bits 31:24 direct I, 23:16 direct Q,
               15:8 reflected I, 7:0 reflected Q; pair 0 is sample 0 of the first
               frame after the epoch
params.hex     word 0 pairs in stimulus.hex, 1 sample spacing in cycles, 2
               reflected skew in cycles (signed, reflected after direct), 3 epoch
               offset in cycles before direct sample 0 (0 is the same cycle),
               4 dumps in expected.hex, 5 frames per coherent period, 6 periods
               per dump
events.hex     timed events, four words each, ending with FFFFFFFF: the pair
               index before whose direct sample the event happens, the kind, and
               two arguments (kinds below)
expected.hex   every dump the model predicts with no pass dropped, in order, each
               1,025 words (header, then lags 0 to 1,023)
============== ==================================================================

The bench matches a received dump with the expected one of the same dump
index (header bits 31:16). A dump that the bench caused to be skipped by
stalling ``wave_ready`` is recognised by the index and the dropped count.

Event kinds:

===== ====================== ==================================================
Kind  Event                  Arguments
===== ====================== ==================================================
1     ring write             address, value (an APPLY is a write to 0x0C)
2     wave_ready stall       cycles with wave_ready held low, 0
3     core reset             length in clk cycles, 0
4     ring reset             length in ring_clk cycles, 0
5     epoch                  offset in cycles before that direct sample, 0
6     sample spacing         new spacing in cycles, 0
7     reflected skew         new skew in cycles (signed), 0
8     missing sample         channel (0 direct, 1 reflected), 0: that sample of
                             the pair is not sent
===== ====================== ==================================================
