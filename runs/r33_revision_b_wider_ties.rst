Run r33: revision B with wider tie sharing (hold miss)
======================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on the flow of run r30
with tie cells shared by up to 32 loads in 80 um tiles (the last trial of
run r31) and the repair margins of run r30. The layout equalled the
trial's: tree-stage slack -0.004 ns on estimates, first extraction +0.139
ns of setup and -0.002 ns of hold, final utilization 61.56%. The sign-off
run was stopped after its checks had printed, once the miss was read, to
free the folder for the next run; DRC had not ended. The checks that had
ended all passed but one::

    FAIL  slack        34 of 36 items passed
        fail hold/func/fast_1p32V_m40C: -0.030531 ns (at least 0),
          u_accumulator.read_capture[0][25]$_DFF_P_/Q to u_inverse_fft.read_capture1[16]$_DFF_P_/SCD;
          3 of 14568 endpoints miss, by 0.05145 ns in all

The same three endpoints missed in the shift mode. All three are scan
inputs of the inverse engine's read captures, whose clocks come 0.45 ns
late through the clock offsets, fed from the accumulator's read captures
beside them. The ECO's hold repair had found 25 endpoints under its margin
and ended at +0.032 ns on its own parasitics, with a delay cell on one of
these three paths. On sign-off's extraction of the routed result the
delay cell's path read -0.031 ns and the other two, which had none, -0.011
ns. Run r34 tries the repair.

The electrical, frozen, LVS, IR, gate-level simulation and RTL checks had
passed.
