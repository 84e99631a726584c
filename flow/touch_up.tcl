# Second round of the timing ECO, on sign-off's extraction of the first round's routed database
#
# The first round times its changes on the parasitics of the database before it, and routes again
# every net whose pins changed. With the clock power pass that is some 2,600 nets, most of them
# clock nets, and their new wires moved clock arrivals by up to 0.1 ns: in a trial on run r54's
# base the final extraction found hold at -0.002 ns on a scan path whose capture clock had come
# 0.1 ns later, and a read capture's net at 312.8 fF against its limit of 300 fF. This round reads
# the extraction of the routed result, so its repairs see what sign-off will see, and only the few
# nets that it changes are routed again.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/setup_margin.tcl

set spef_dir $::env(TOUCH_SPEF_DIR)
set ::clock_tree_built 1
read_stage 8_eco_first {slow fast}
set_propagated_clock [all_clocks]
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $spef_dir/$name.spef
}
read_port_budgets
report_corner_slack $reports_dir/touch_before_slack.rpt

# The revision's own repair settings, as in its first round
set repair_options {}
set route_options {}
if {[info exists ::env(TOUCH_REVISION)] && $::env(TOUCH_REVISION) eq "doppler"} {
  revision_repair_settings
  revision_eco_settings
  set route_options {-droute_end_iter 10}
} else {
  block_repair_settings
}

set decaps [save_decaps]
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

global_route -start_incremental

# Setup down to 0.12 ns, hold with some margin over the repairs' own, and loads and slews with
# 10% in hand, each for the few routes that this round makes again. In the base these routes
# cost a scan path between the reflected engine and the accumulator 0.018 ns of hold at sign-off
# (0.024 ns, where the round's estimate left every path at 0.042 ns or more, run r73), so the base
# keeps 0.03 ns in hand. In revision B that margin cost setup on the NCO's phase path (+0.117 ns
# against +0.171 ns with 0.01 ns, which left hold at 0.043 ns, runs r73 and r74), and B1 takes the
# NCO's load from that path's logic, so revision B keeps 0.01 ns.
set touch_hold_extra 0.03
if {[info exists ::env(TOUCH_REVISION)] && $::env(TOUCH_REVISION) eq "doppler"} {
  set touch_hold_extra 0.01
}
raise_setup_margin 0.12
repair_hold_margins
hold_register_sites
repair_timing -hold -hold_margin [expr {$hold_margin + $touch_hold_extra}] {*}$repair_options
free_register_sites
clear_hold_margins
repair_design -slew_margin 10 -cap_margin 10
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "touch up: [dict size $touched] nets routed again"
restore_decaps $decaps
global_route -end_incremental -congestion_report_file $reports_dir/touch_congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  {*}$route_options -output_drc $reports_dir/eco_drc.rpt -verbose 1
repair_routed_antennas eco
check_antennas -report_file $reports_dir/eco_antenna.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_corner_slack $reports_dir/touch_after_slack.rpt

write_stage 8_eco
