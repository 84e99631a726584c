# Global route, antenna repair and detailed route of the correlator
source [file dirname [info script]]/common.tcl

# Port budgets follow the tree, so the constraints are read with the tree's latencies.
set ::clock_tree_built 1
read_stage 5_cts {slow fast}
set_propagated_clock [all_clocks]
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Global route
global_route -congestion_iterations 50 -verbose -congestion_report_file $reports_dir/route_congestion.rpt

# Timing is repaired behind the tree on placement estimates and on the routed design by the ECO
# stage, on sign-off's own parasitics. Repair on the global routes added some 550 hold cells to the
# crowded bank channels, whose detours then cost 2 ns of setup (run r05).
estimate_parasitics -global_routing
report_corner_slack $reports_dir/groute_slack.rpt

# Antennas
# The diodes keep 30% below the ratio limits, because detailed routing moves layers and the kit's
# deck counts a little differently from the router.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

insert_decaps

# Detailed route
# Signals route on Metal1 to Metal5. TopMetal1 carries the grid and TopMetal2 belongs to the chip.
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -output_drc $reports_dir/route_drc.rpt -verbose 1
repair_routed_antennas route

check_antennas -report_file $reports_dir/route_antenna.rpt

write_stage 6_route
