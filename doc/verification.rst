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
expected.hex   every dump the model predicts with no pass dropped, in order, each
               1,025 words (header, then lags 0 to 1,023)
============== ==================================================================

The bench matches a received dump with the expected one of the same dump
index (header bits 31:16). A dump that the bench caused to be skipped by
stalling ``wave_ready`` is recognised by the index and the dropped count.
