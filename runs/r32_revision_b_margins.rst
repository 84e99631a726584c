Run r32: revision B with smaller repair margins (failed)
========================================================

``make signoff-doppler SIGNOFF_RECORD=--record`` on the flow of the fifth
trial of run r31: tie cells shared by up to 32 loads in 80 um tiles, the
clock-tree stage's setup repair aimed at -0.2 ns, and 0.05 ns of hold in
hand at the memory inputs in the tree stage and the ECO. The layout from
the global-route stage on equalled the trial's to the last digit (tree
stage slack -0.069 ns, first extraction -0.061 ns, final utilization
61.96%). The verdict::

    SIGNOFF FAIL correlator_doppler (not signed off): 29 passed; failed: slack

The setup miss::

    fail setup/func/slow_1p08V_125C: -0.065128 ns (at least 0),
      u_accumulator.active_set$_DFFE_PP0P_/Q to u_accumulator.u_set0_bank0.u_macro/A_DIN[63];
      4 of 14708 endpoints miss, by 0.1492 ns in all

The path runs from the accumulator's set select through a chain of 20
buffers and inverters, all but the first of the lowest strength (its
fanout to the set multiplexers of both banks), then a ``sg13g2_nand2_2``
that drives 217 fF to the memory's data input. The first extraction read it at -0.061 ns, and the ECO,
which moves no cells in revision B, left it at -0.065 ns. With the tree
stage's margin of 0.3 ns the repair had kept this path met (run r30). The
margins went back to those of run r30, and run r33 keeps only the wider tie
sharing.

Everything else passed, DRC and LVS included, and so did the own checks
(scan shift, four-state, TopMetal2, block figures at 61.96%). The record check did not
apply, and the record that this run wrote was written again by run r33.
