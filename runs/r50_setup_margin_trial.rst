Run r50: more clock offset on the read captures and a higher ECO margin (failed)
================================================================================

``make signoff-base SIGNOFF_RECORD=--record`` on commit a70a9d8, after run
r47 had kept +0.022 ns of setup against the release's margin of 0.1 ns.
The flow gave the forward engines' read captures a chain of two clock
buffers (about 0.2 ns), the inverse engine's read captures a fifth buffer,
and the ECO's setup repair a margin of 0.15 ns in place of 0.05 ns. Before
its repair the ECO read -0.244 ns on sign-off's parasitics, and it stopped
at -0.093 ns against its margin on ``read_capture1[59]``. Sign-off then
failed:

- setup at the slow corner -3.59 ns, from the accumulator's
  ``active_set`` into ``u_set1_bank1``'s write enable
- recovery at the slow corner -4.89 ns on 739 endpoints, from the core
  reset's synchronizer into the settings control's status registers
- six pins over the slew limit, the worst 4.18 ns at ``load_slew46050/A``,
  and an SRAM write enable at 1.14 ns against 0.48 ns

The higher margin let the ECO resize more cells, and their placement
moved some of them far from their nets, as in run r45. The run was
stopped after the slack check, and the flow went back to run r47's
(commit fdf921f). A change of the same kind for revision B (the forward
captures' chains, an ECO margin of 0.15 ns and an area price of 30, commit
3ccfdb1, run in a scratch clone beside this one) failed as well: setup
-0.102 ns into the NCO's ``stage_cos[10]``, recovery -0.043 ns, and four
register outputs over the capacitance limit (327 fF against 300 fF). The
setup margin stays open in both revisions (README).
