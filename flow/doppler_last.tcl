# Last setup misses of revision B, mended on the routed database with the sign-off parasitics
source [file dirname [info script]]/common.tcl

set spef_dir $::env(LAST_SPEF_DIR)
set ::clock_tree_built 1
read_stage 9_fix {slow fast}
set_propagated_clock [all_clocks]
set_route_adjustments
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $spef_dir/$name.spef
}
report_corner_slack $reports_dir/last_before_slack.rpt

# The tool's timing repair takes back every step on these paths (RSZ-9933, run r18), so the cells
# are changed here by rule: the clock of a failing read capture is delayed, since the paths that
# leave the captures have 0.9 ns to spare, and cells on the other failing paths get the next
# drive strength, or a buffer where the library has none and the net is long. Clock buffers beside
# slow register clock pins and buffers at memory inputs were tried here as well and broke hold by
# 0.37 ns (run r19).
remove_fillers
set block [ord::get_db_block]
set db [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Half the perimeter of a net's pins, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

set delay_per_buffer 0.09
set delayed 0
set resized 0
set buffered 0
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0]
  puts "last: round $round, [llength $ends] endpoints miss setup"
  if {[llength $ends] == 0} {
    break
  }
  set seen [dict create]
  foreach path_end $ends {
    set endpoint [get_property $path_end endpoint]
    set end_cell [get_full_name [get_cells -of_objects $endpoint]]
    if {[string match {u_inverse_fft.read_capture*} $end_cell] && ![dict exists $seen $end_cell]} {
      dict set seen $end_cell 1
      set count [expr {int(ceil((0.05 - [get_property $path_end slack]) / $delay_per_buffer))}]
      for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "$end_cell/CLK"] \
          -buffer_name last_delay_${delayed}_$stage -net_name last_delay_net_${delayed}_$stage
      }
      incr delayed
      continue
    }
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match {clkbuf*} $name]} {
        continue
      }
      if {![regexp {^(sg13g2_\w+?)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
        continue
      }
      set stronger ""
      foreach size {2 4 8} {
        if {$size > $drive && [$db findMaster ${base}_$size] ne "NULL"} {
          set stronger ${base}_$size
          break
        }
      }
      if {$stronger ne ""} {
        replace_cell $name $stronger
        incr resized
      } elseif {[net_span [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]] > 200} {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name last_buffer_$buffered \
          -net_name last_buffer_net_$buffered
        incr buffered
      }
    }
  }
}
puts "last: $delayed read captures delayed, $resized cells resized, $buffered buffers added"

# The delayed captures and the changed paths are checked for hold
set repair_options {}
if {[info procs revision_repair_settings] ne ""} {
  revision_repair_settings
}
repair_hold_margins
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
clear_hold_margins
report_corner_slack $reports_dir/last_sized_slack.rpt

detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "last: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/last_congestion.rpt
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -droute_end_iter 10 -output_drc $reports_dir/last_drc.rpt -verbose 1

# Violations that the capped route leaves: their nets are routed again by name, twice at most
proc reported_nets {report} {
  set nets [dict create]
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
set report $reports_dir/last_drc.rpt
for {set round 1} {$round <= 2} {incr round} {
  set names [reported_nets $report]
  if {[llength $names] == 0} {
    break
  }
  puts "last: route round $round, [llength $names] nets named in $report"
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set report $reports_dir/last_drc_$round.rpt
  detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
    -output_drc $report -verbose 1
}
if {[llength [reported_nets $report]] != 0} {
  error "last: routing violations remain, see $report"
}
repair_routed_antennas last
check_antennas -report_file $reports_dir/last_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corner_slack $reports_dir/last_after_slack.rpt

write_stage 10_last
