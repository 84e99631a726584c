Run r20: revision B's last stage, setup and hold only
=====================================================

The last stage of run r19 without its clock and memory-input buffers:
seven failing read captures of the inverse engine got delayed clocks, 62
cells on the other failing paths a stronger drive, 16 long nets a buffer,
and hold was repaired behind the changes. Its route changed 1,409 nets and
ended clean, but the legalization had moved some resized cells far, and
the sign-off timing came out worse than run r18's::

    setup/func/slow_1p08V_125C  -1.138 ns  u_direct_engine.output_count[5] to
                                u_direct_engine.output_count[9]; 7 of 14708 endpoints miss
    hold/func/slow_1p08V_125C   -0.276 ns  u_accumulator.active_set to
                                u_inverse_fft.read_capture1[33]
    clocks slew/func/typ_1p20V_25C  769.72 ps  u_inverse_fft.read_capture1[58]/CLK;
                                29 of 6947 pins over

The hold miss comes from the set selection, which reaches the read
captures from a register, not from the memory, so a later capture edge
costs it hold. The delay buffers themselves gave the captures slow clock
edges. The sign-off run was stopped after its timing checks, the stage
was taken out of the flow, and run r18's layout stays revision B's best.
