Run r11: first whole run with the register naming fixed
=======================================================

``make signoff-base`` on the layout of r10's flow, with no retimed
registers in the configuration. The sign-off command passed 29 checks,
``rtl`` and ``equiv`` included, and failed only ``record``::

    FAIL  record  16 of 17 items passed
          fail setup_slack_ns: 0.20505, recorded as 0.014716 (within 0.167)

The recorded figures were those of r08, and the slack had grown by 0.19
ns, so ``make signoff`` now takes ``SIGNOFF_RECORD=--record`` for a run that
decides the figures.

The project's scan shift simulation then failed on the final netlist::

    scan: chain 4 position 0 holds 1 after 1 shifts, expected 0
    scan: chain 4 length 863 bits_out 960 out_errors 0 state_errors 280093

Every chain shifted its pattern through correctly (no output errors), but
the flip-flops no longer stood in the order of the placement's scan report.
The same simulation passed on the placed netlist and failed from the tree
stage on: the layout's timing repair reorders the chains within a clock
domain (7 of 8 chains), and at places takes an inverted copy of a Q for the
next scan input. The simulation now traces each chain in the netlist it
simulates, through buffers and inverters, and checks membership and clock
domain against the report. Its planted faults changed with it: a chain cut
in the middle now fails the trace, and a flip-flop whose scan enable is
tied off fails the simulation.
