# Clock trees, electrical repair and global route of revision B
source [file dirname [info script]]/common.tcl

read_stage 3_place {slow fast}
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Clock trees before the electrical repair
# The revision's cells fill 0.81 of the free rows. Built after the electrical repair, as in the
# base, the tree found the bank channels full and moved 153 registers up to 580 um from the leaf
# buffers that it had placed for them, which left 0.46 ns of clock slew over the power memories.
# On the placed netlist it moves one register and the worst slew is 86 ps (run r16).
# The tree's nets take no non-default rule here. Their double spacing left the routes across the
# crowded mouths of bank channel 1 longer, and without it the global-route setup slack was 0.10
# and 0.15 ns better in two pairs of trials (run r17).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 150 \
  -apply_ndr none {*}$cts_options
detailed_placement

# Clock offsets of the inverse engine's read captures and the accumulator's sum registers, as
# in the base
set block [ord::get_db_block]
set capture_pins [dict create]
set capture_chains [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  if {[string match {u_inverse_fft.read_capture*} $name]} {
    set chain {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
  } elseif {[string match {u_accumulator.total_*} $name]} {
    set chain {sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
  } else {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict set capture_chains [$clock_net getName] $chain
  dict lappend capture_pins [$clock_net getName] [get_pins "$name/CLK"]
}
set skew_chains 0
dict for {net_name pins} $capture_pins {
  set stage 0
  foreach cell [dict get $capture_chains $net_name] {
    insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name skew_buffer_${skew_chains}_$stage \
      -net_name skew_net_${skew_chains}_$stage
    incr stage
  }
  incr skew_chains
}
puts "groute: $skew_chains delayed clock nets before [llength [join [dict values $capture_pins]]] clock pins"
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 3 >> $reports_dir/cts_skew.rpt

# Electrical repair: a buffer at every port, buffer trees for the resets and scan_en, slew,
# capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/repaired_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports_dir/repaired_timing.rpt
report_corner_slack $reports_dir/repaired_slack.rpt

# Overflow is reported, not fatal, so that the map shows where the channels are short.
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt
write_guides $results_dir/4_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/groute_timing.rpt
report_corner_slack $reports_dir/groute_slack.rpt

write_stage 4_groute
