# Revision B1 on revision B's final routed database: DOPPLER_LOADED and IDENTITY revision 3, made
# on the spare cells in the metal and via layers alone
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/net_paths.tcl

set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_START_ODB)
read_sdc $sdc_file
free_scan_controls
source $platform_dir/setRC.tcl
set_route_adjustments
source $::env(ECO_NETS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell's master, place and orientation, to show at the end that none changed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Queries
set touched [dict create]
set used [dict create]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "b1: no net $name"
  }
  return $net
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [inst_center [$iterm getInst]]
    }
  }
  error "b1: net [$net getName] has no driver"
}

# Registers keep their RTL names (brackets escaped), with the mapped flip-flop's suffix after a
# dollar sign.
proc registers {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string equal -length [string length $prefix] $prefix $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "b1: no register named $prefix*"
  }
  return $found
}

proc register {name} {
  set found [registers "$name\$"]
  if {[llength $found] != 1} {
    error "b1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

# The candidate with room for one more load (the kit's fanout limit of 8) nearest to a point
proc nearest_net {names point} {
  set best ""
  foreach name $names {
    set net [find_net $name]
    if {[loads $net] >= 8} {
      continue
    }
    set gap [distance [driver_center $net] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    error "b1: none of $names has room for a load"
  }
  return [lindex $best 1]
}

# The pin net of the register nearest to a point, among those whose net has room for a load. A
# tie net is a constant and has no such limit.
proc nearest_register_net {prefix pin point} {
  set best ""
  foreach inst [registers $prefix] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ([loads $net] >= 8 && ![string match tie_* [$net getName]])} {
      continue
    }
    set gap [distance [inst_center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net [$inst getName]]
    }
  }
  if {$best eq ""} {
    error "b1: no $prefix register's $pin net has room for a load"
  }
  puts "b1: $pin from [lindex $best 2]'s net [[lindex $best 1] getName] ([loads [lindex $best 1]] loads)"
  return [lindex $best 1]
}

# The free spare of one of the masters nearest to a point. Its inputs leave their tie nets.
proc take_spare {masters point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ni $masters || [dict exists $::used $name]} {
      continue
    }
    set gap [distance [inst_center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "b1: no free spare of $masters"
  }
  set inst [lindex $best 1]
  dict set ::used [$inst getName] 1
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      unguard $net
      dict set ::touched [$net getName] $net
      $iterm disconnect
    }
  }
  puts [format "b1: %s takes %s, %.1f um from its anchor" [[$inst getMaster] getName] [$inst getName] \
    [expr {double([lindex $best 0]) / $::dbu}]]
  return $inst
}

# Tie nets and spare nets are dont_touch: the flag is lifted for the edit and set again at the end.
set guarded [dict create]
proc unguard {net} {
  if {[$net isDoNotTouch]} {
    dict set ::guarded [$net getName] $net
    $net setDoNotTouch 0
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    set old [$iterm getNet]
    unguard $old
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  unguard $net
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::touched $name $net
  return $net
}

# Constants from the shared tie cells nearest to a point
proc nearest_tie {master point} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [string match spare_* [$inst getName]]} {
      continue
    }
    set gap [distance [inst_center $inst] $point]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    error "b1: no $master cell"
  }
  foreach iterm [[lindex $best 1] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

set inverters {sg13g2_inv_1 sg13g2_inv_4}

# status_events[6] and status_sticky[6] are revision B's registers, kept by synthesis with their
# data inputs tied low. take_events[6] was left out and comes from a spare flip-flop.

# Core side: the NCO's load event into status_events[6]
set status_event [register {u_frame_control.u_settings_control.status_events\[6\]}]
set load [nearest_net $eco_nets(load) [inst_center $status_event]]
set load_buffer [take_spare sg13g2_buf_4 [driver_center $load]]
attach $load_buffer A $load
attach $load_buffer X [new_net b1_loaded]
attach $status_event D [find_net b1_loaded]

# Core side: take_events[6], loaded with the snapshot
set events_seen [[[register {u_ring_node.u_status_crossing.events_seen\[6\]}] findITerm Q] getNet]
set status_events [[$status_event findITerm Q] getNet]
set take_event [take_spare sg13g2_dfrbp_1 [driver_center $events_seen]]
set take_point [inst_center $take_event]
attach $take_event CLK [nearest_register_net {u_ring_node.u_status_crossing.take_events\[} CLK $take_point]

# The leaf that now reaches the spare keeps revision B's rule for leaves that span 70 um or more,
# so its new route is under the clock rule
set leaf [[$take_event findITerm CLK] getNet]
set xs {}
set ys {}
foreach iterm [$leaf getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend xs $x
  lappend ys $y
}
set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
  - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
if {$span >= 70} {
  $leaf setNonDefaultRule [[ord::get_db_block] findNonDefaultRule $clock_rule]
}
puts [format "b1: clock leaf %s spans %.1f um, rule %s" [$leaf getName] $span \
  [expr {[$leaf getNonDefaultRule] eq "NULL" ? "none" : [[$leaf getNonDefaultRule] getName]}]]
attach $take_event RESET_B [nearest_register_net {u_ring_node.u_status_crossing.take_events\[} RESET_B $take_point]
attach $take_event Q_N [new_net b1_take_event_6_n]
set take_nor [take_spare sg13g2_nor2_1 $take_point]
attach $take_nor A $events_seen
attach $take_nor B $status_events
attach $take_nor Y [new_net b1_take_event_6_d_n]
set take_invert [take_spare $inverters $take_point]
attach $take_invert A [find_net b1_take_event_6_d_n]
attach $take_invert Y [new_net b1_take_event_6_d]
attach $take_event D [find_net b1_take_event_6_d]

# Ring side: status_sticky[6], set by a transfer with the event and cleared by a write of 1
set sticky [register {u_ring_node.status_sticky\[6\]}]
set sticky_point [inst_center $sticky]
set sticky_q [[$sticky findITerm Q] getNet]

set clear [take_spare sg13g2_mux2_1 $sticky_point]
set write_n [nearest_net $eco_nets(status_write_n) $sticky_point]
attach $clear S $write_n
attach $clear A0 [nearest_net $eco_nets(status_write_data_6_n) $sticky_point]
attach $clear A1 $write_n
attach $clear X [new_net b1_status_clear_6_n]

set keep [take_spare sg13g2_nand2_1 $sticky_point]
attach $keep A $sticky_q
attach $keep B [find_net b1_status_clear_6_n]
attach $keep Y [new_net b1_status_keep_6_n]

set set_event [take_spare sg13g2_nor2_1 $sticky_point]
attach $set_event A [nearest_net $eco_nets(take_n) $sticky_point]
attach $set_event B [find_net b1_take_event_6_n]
attach $set_event Y [new_net b1_status_set_6]

set next [take_spare sg13g2_mux2_1 $sticky_point]
attach $next S [find_net b1_status_keep_6_n]
attach $next A0 [nearest_tie sg13g2_tiehi [inst_center $next]]
attach $next A1 [find_net b1_status_set_6]
attach $next X [new_net b1_status_sticky_6_d]
attach $sticky D [find_net b1_status_sticky_6_d]

# Read path: STATUS bit 6 joins read value bit 6
lassign $eco_join(6) join_name join_pin join_kind
if {$join_kind ne "or"} {
  error "b1: read value bit 6 joins as $join_kind, where the script expects or"
}
set join_inst [$block findInst $join_name]
set join_point [inst_center $join_inst]
set read_value [[$join_inst findITerm $join_pin] getNet]
set read_status [take_spare sg13g2_nand2_1 $join_point]
attach $read_status A [nearest_net $eco_nets(read_status) [inst_center $read_status]]
attach $read_status B $sticky_q
attach $read_status Y [new_net b1_read_status_6_n]
set read_or [take_spare sg13g2_mux2_1 $join_point]
attach $read_or S [find_net b1_read_status_6_n]
attach $read_or A0 [nearest_tie sg13g2_tiehi [inst_center $read_or]]
attach $read_or A1 $read_value
attach $read_or X [new_net b1_read_value_6]
attach $join_inst $join_pin [find_net b1_read_value_6]

# Read path: IDENTITY bit 0 is 1. The joining net is an inverted part of read value bit 0, so
# the identity read takes it low.
lassign $eco_join(0) join_name join_pin join_kind
if {$join_kind ne "and_not"} {
  error "b1: read value bit 0 joins as $join_kind, where the script expects and_not"
}
set join_inst [$block findInst $join_name]
set join_point [inst_center $join_inst]
set read_part [[$join_inst findITerm $join_pin] getNet]
set identity_invert [take_spare $inverters $join_point]
attach $identity_invert A $read_part
attach $identity_invert Y [new_net b1_read_part_0]
set identity_nor [take_spare sg13g2_nor2_1 $join_point]
attach $identity_nor A [find_net b1_read_part_0]
attach $identity_nor B [nearest_net $eco_nets(read_identity) $join_point]
attach $identity_nor Y [new_net b1_read_part_0_n]
attach $join_inst $join_pin [find_net b1_read_part_0_n]

# Every input of a used spare is connected
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      error "b1: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
  $inst setDoNotTouch 1
}
dict for {name net} $guarded {
  $net setDoNotTouch 1
}

# Only the touched nets are routed again
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "b1: [dict size $used] spares used, [dict size $touched] nets routed again"
set listing [open $reports_dir/b1_spares_used.txt w]
puts $listing [lsort [dict keys $used]]
close $listing
# The plan's figures before routing: each touched net's loads and the half perimeter of its pins'
# box in um, and the slack through each new net on placement estimates
set listing [open $reports_dir/b1_nets.rpt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set box {}
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] x y
    set box [expr {[llength $box] ? [list [expr {min($x, [lindex $box 0])}] [expr {min($y, [lindex $box 1])}] \
      [expr {max($x, [lindex $box 2])}] [expr {max($y, [lindex $box 3])}]] : [list $x $y $x $y]}]
  }
  puts $listing [format "%s %d %.1f" $name [loads $net] \
    [expr {double([lindex $box 2] - [lindex $box 0] + [lindex $box 3] - [lindex $box 1]) / $dbu}]]
}
close $listing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set new_nets {}
foreach name [lsort [dict keys $touched]] {
  if {[string match b1_* $name]} {
    lappend new_nets $name
  }
}
report_net_paths $reports_dir/b1_plan_paths.rpt $new_nets
global_route -end_incremental -congestion_report_file $reports_dir/b1_congestion.rpt
# Every other routed net is routed first and gives way last, so the change's nets take the free
# tracks around them instead of moving neighbours aside.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
    lappend held [$net getName]
  }
}
puts "b1: [llength $held] routed nets held"
detailed_route -first_nets $held -bottom_routing_layer Metal1 -top_routing_layer $max_routing_layer \
  -output_drc $reports_dir/b1_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/b1_antenna.rpt

# No cell added, removed, moved, turned or resized
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "b1: added $name"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "b1: changed $name"
    incr changed
  }
}
if {$changed != 0 || [llength [$block getInsts]] != [dict size $before]} {
  error "b1: $changed cells changed, [llength [$block getInsts]] cells against [dict size $before]"
}

# New wires, in um
set listing [open $reports_dir/b1_wires.rpt w]
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  puts $listing [format "%s %.1f" $name [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]]
}
close $listing

write_stage 10_b1
