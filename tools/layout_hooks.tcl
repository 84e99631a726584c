# Options of laypnr beyond OpenROAD's, sourced by flow/common.tcl

# The tree builder spends skew on data paths unless a bound is given, and the port budgets and the
# checks of port skew want a balanced tree.
set cts_options {-max_skew 0.15}
