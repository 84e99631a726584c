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

# The base's timing repair (flow/cts.tcl and flow/eco.tcl). Without -skip_cell_moves and
# -skip_placing_again, laypnr's repairs after the tree moved cells along late paths and placed the
# crowded die again around them; with the registers held for hold repair, that left setup at
# -0.71 ns and hold at -0.86 ns after the tree stage, against -0.16 and +0.007 ns with them (trials
# on run r43's global route).
proc block_repair_settings {} {
  set ::repair_options {-skip_cell_moves -skip_placing_again}
}

# Revision B's ECO (flow/doppler_eco.tcl). laypnr's repairs also cure nets into memory pins that
# switching neighbours could slow, which no limit of the sign-off asks for. In run r22 the ECO's
# repair_design upsized the driver of A_DIN[47] of the accumulator's set 0, bank 1 for that, found
# no site near by, placed it 190 um off, and left the pin at 0.612 ns against a limit of 0.595 ns
# (RSZ-9430). With set_signoff_parts -noise_cures 0 the same ECO left every pin within its limit
# (run r23).
proc revision_eco_settings {} {
  set_signoff_parts -noise_cures 0
}
