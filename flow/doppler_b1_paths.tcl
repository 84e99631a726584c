# Timing of the paths through revision B1's new nets, on the parasitics that sign-off extracted
# from B1's final layout: setup at the slow corner, hold at the fast one
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $results_dir/10_b1.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(B1_SPEF_DIR)/$name.spef
}

set report [open $reports_dir/b1_paths.rpt w]
puts $report [format "%-28s %10s %10s" net setup_ns hold_ns]
foreach net [lsort [get_nets b1_*]] {
  set name [get_full_name $net]
  set pins [get_pins -of_objects $net -filter "direction == input"]
  set slacks {}
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
    lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
  puts $report [format "%-28s %10s %10s" $name {*}$slacks]
}
close $report
puts [read [open $reports_dir/b1_paths.rpt]]
report_checks -through [get_pins -of_objects [get_nets b1_loaded] -filter "direction == input"] \
  -path_delay max -corner slow -format full_clock_expanded > $reports_dir/b1_loaded_setup.rpt
