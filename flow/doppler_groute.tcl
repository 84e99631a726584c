# Clock trees, electrical repair and global route of revision B
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/doppler_clock.tcl

read_stage 3_place {slow fast}
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Clock trees before and after the electrical repair
# The revision's cells fill 0.81 of the free rows. Built after the repair, as in the base, the tree
# found the rows full and moved 153 registers up to 580 um from the leaf buffers that it had placed
# for them (run r16). The repair itself moves registers towards the memory pins that they drive
# (133 in run r17). So a first tree holds room while the repair runs, and the tree is then built
# again where the registers stand, in the first tree's room: it moved no register in trials.
build_clock_trees

set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_controls
set_propagated_clock [all_clocks]

# Electrical repair: a buffer at every port, buffer trees for the resets and scan_en, slew,
# capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

build_clock_trees
insert_clock_offsets tree
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 3 >> $reports_dir/cts_skew.rpt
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
