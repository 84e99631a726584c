# Last routing violations of the ECO's database: the nets that the router's report names are routed again
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_stage 8_eco
set_route_adjustments
set block [ord::get_db_block]

# Nets that the router's last report names
# The ECO's detailed routing of revision B ended with one short on Metal5 at a macro's edge
# (run r14), which sign-off's routing and LVS checks fail and which stops extraction.
proc reported_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    error "fix: no router report $report"
  }
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
        dict set nets $name 1
      }
    }
  }
  close $source
  return [dict keys $nets]
}

set report $reports_dir/eco_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set names [reported_nets $report]
  puts "fix: round $round, [llength $names] nets named in $report"
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "fix: the report names $name, which the design lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $reports_dir/fix_drc_$round.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1
}
if {[llength [reported_nets $report]] != 0} {
  error "fix: violations remain after two rounds, see $report"
}
check_antennas -report_file $reports_dir/fix_antenna.rpt

write_stage 9_fix
