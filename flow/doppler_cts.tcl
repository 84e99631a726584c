# Timing repair of revision B on the clock trees of its global-route stage
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/doppler_clock.tcl

set ::clock_tree_built 1
read_stage 4_groute {slow fast}
set_propagated_clock [all_clocks]
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Settings of the repairs that only the installed place-and-route tool takes come from its hook
# file (runs r17 and r18).
set repair_options {}
if {[info procs revision_repair_settings] ne ""} {
  revision_repair_settings
}

estimate_parasitics -placement
repair_hold_margins
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
hold_register_sites
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
free_register_sites
clear_hold_margins
repair_design -slew_margin 10
detailed_placement

# The global-route stage's tree stays
# The repairs leave the registers where that tree found them, since setup repair moves no cell
# and hold repair holds the registers at their sites. A third build on the repaired placement
# came out deep, with 2,142 buffers against the kept tree's 1,841 and a clock group 1.1 mW
# larger (runs r74 and r78). Leaf buffers that hold repair pushed aside go back to their sinks.
gather_leaf_buffers 100
estimate_parasitics -placement
repair_hold_margins
hold_register_sites
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
free_register_sites
clear_hold_margins
repair_design -slew_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports_dir/cts_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 3 > $reports_dir/cts_hold_$corner.rpt
}
report_corner_slack $reports_dir/cts_slack.rpt

write_stage 5_cts
