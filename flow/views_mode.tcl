# Constraints of one mode, written plain against the final layout
source [file dirname [info script]]/common.tcl

set mode $::env(VIEWS_MODE)
set stem $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)

read_libraries {slow fast}
read_db $results_dir/$::env(VIEWS_STAGE).odb
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner ${stem}_$name.spef
}

# Port budgets count from the mean clock arrival at the registers, which the constraints look up
# on the routed tree. The written file holds the reference pins that they found.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 ${stem}_$mode.sdc
