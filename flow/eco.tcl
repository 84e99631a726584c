# Timing ECO of the routed correlator on the sign-off parasitics
source [file dirname [info script]]/common.tcl

set spef_dir $::env(ECO_SPEF_DIR)
set ::clock_tree_built 1
read_stage 7_final {slow fast}
set_propagated_clock [all_clocks]
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $spef_dir/$name.spef
}
report_corner_slack $reports_dir/eco_before_slack.rpt

# Cells that stay in place keep their wires; cells that the repair adds or resizes are placed
# among them, and only the nets whose pins changed or moved are routed again.
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

global_route -start_incremental

# Antenna diodes where sign-off's check found a violation that the router's own check passes (two
# SRAM address pins in run r06). Each goes beside the pin it protects.
set antenna_report [file dirname $spef_dir]/antenna/antenna.rpt
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
if {[file exists $antenna_report]} {
  set net_name ""
  foreach line [split [read [set file [open $antenna_report]]] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {$net_name ne "" && [regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst_name pin_name]} {
      set net [$block findNet $net_name]
      set inst [$block findInst $inst_name]
      if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "eco: antenna report names $net_name at $inst_name/$pin_name, which the design lacks"
      }
      set iterm [$inst findITerm $pin_name]
      lassign [$iterm getAvgXY] found x y
      set diode [odb::dbInst_create $block $diode_master eco_antenna_$diodes]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
      set net_name ""
    }
  }
  close $file
}
puts "eco: $diodes antenna diodes from $antenna_report"

# Useful skew
# The accumulator macros' clocks arrive up to 0.4 ns after those of the registers that capture their
# reads for the inverse engine, and the read itself takes 6.8 ns (run r06: -0.185 ns). The same
# accumulator's 33-bit add from the selected word then read -0.044 ns (run r07). A delay cell in front
# of these registers' clock pins, one for each clock net, moves their edge later, and a buffer after
# it keeps the clock slew sharp. The paths that leave these registers have the slack to spare.
set capture_pins [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {([string match {u_inverse_fft.read_capture*} $name] || [string match {u_accumulator.total_*} $name])
      && [$inst findITerm CLK] ne "NULL"} {
    set clock_net [[$inst findITerm CLK] getNet]
    dict lappend capture_pins [$clock_net getName] [get_pins "$name/CLK"]
  }
}
set skew_buffers 0
dict for {net_name pins} $capture_pins {
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pins -buffer_name eco_skew_delay_$skew_buffers \
    -net_name eco_skew_delay_net_$skew_buffers
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name eco_skew_buffer_$skew_buffers \
    -net_name eco_skew_net_$skew_buffers
  incr skew_buffers
}
puts "eco: $skew_buffers delayed clock nets before [llength [join [dict values $capture_pins]]] clock pins"

repair_hold_margins
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin $hold_margin
clear_hold_margins
repair_design -slew_margin 10
detailed_placement

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_route -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -output_drc $reports_dir/eco_drc.rpt -verbose 1
repair_routed_antennas eco
check_antennas -report_file $reports_dir/eco_antenna.rpt

# Fill
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_stage 8_eco
