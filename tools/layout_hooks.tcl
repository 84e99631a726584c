# Options of laypnr beyond OpenROAD's, sourced by flow/common.tcl

# The tree builder spends skew on data paths unless a bound is given, and the port budgets and the
# checks of port skew want a balanced tree.
set cts_options {-max_skew 0.15}

# Revision B's timing repair (flow/doppler_cts.tcl and flow/doppler_eco.tcl). laypnr weighs area
# against period, and at its default price setup repair stopped 0.3 ns short of its margin with
# 14% of the rows free (RSZ-9933). With set_opt_config -area_per_period 20 the global-route setup
# slack went from -0.53 to -0.08 ns in a trial (run r17). Its repairs also move cells along late
# paths and off sagging rails, registers too, away from their leaf buffers: -skip_cell_moves
# keeps them (run r18).
proc revision_repair_settings {} {
  set_opt_config -area_per_period 20
  set ::repair_options {-skip_cell_moves}
}
