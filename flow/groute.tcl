# Electrical repair and global route of the correlator, with placed timing and congestion reports
source [file dirname [info script]]/common.tcl

read_stage 3_place
set_route_adjustments

# Electrical repair: a buffer at every port, buffer trees for the resets and scan_en, slew,
# capacitance and fanout
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/repaired_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports_dir/repaired_timing.rpt
report_wns -digits 3 > $reports_dir/repaired_wns.rpt
report_tns -digits 3 >> $reports_dir/repaired_wns.rpt
report_wns -digits 3
report_tns -digits 3

# Overflow is reported, not fatal, so that the map shows where the channels are short.
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt
write_guides $results_dir/4_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/groute_timing.rpt
report_wns -digits 3 > $reports_dir/groute_wns.rpt
report_tns -digits 3 >> $reports_dir/groute_wns.rpt
report_wns -digits 3
report_tns -digits 3

write_stage 4_groute
