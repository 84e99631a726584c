# Timing of the paths through revision B1's new nets, on the parasitics that sign-off extracted
# from B1's final layout: setup at the slow corner, hold at the fast one
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/net_paths.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $results_dir/10_b1.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(B1_SPEF_DIR)/$name.spef
}

report_net_paths $reports_dir/b1_paths.rpt [lsort [lmap net [get_nets b1_*] {get_full_name $net}]]
report_checks -through [get_pins -of_objects [get_nets b1_loaded] -filter "direction == input"] \
  -path_delay max -corner slow -format full_clock_expanded > $reports_dir/b1_loaded_setup.rpt
