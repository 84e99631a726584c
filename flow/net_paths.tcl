# Slack report through named nets, for revision B1's stages

# Setup slack at the slow corner and hold slack at the fast one of the worst path through each net
# of a list, in ns
proc report_net_paths {file names} {
  set report [open $file w]
  puts $report [format "%-28s %10s %10s" net setup_ns hold_ns]
  foreach name $names {
    set pins [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set slacks {}
    foreach {delay corner} {max slow min fast} {
      set paths [find_timing_paths -through $pins -path_delay $delay -corner $corner]
      lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $report [format "%-28s %10s %10s" $name {*}$slacks]
  }
  close $report
  set report [open $file]
  puts [read $report]
  close $report
}
