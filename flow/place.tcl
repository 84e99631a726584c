# Placement of the correlator: first global placement, scan stitching, timing-driven placement, legalization
source [file dirname [info script]]/common.tcl

read_stage 2_pdn

# The layer adjustments are set for global route alone, so the placer judges room for wires by the
# full tracks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First placement, by wire length alone, gives the scan flip-flops their places
set place_density 0.70
global_placement -density $place_density

# Scan chains
# A flip-flop's domain is the clock port that its CLK pin reaches through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set input [[$driver getInst] findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $bterm
}

set scan_masters [dict values $scan_map]
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', neither clk nor ring_clk"
  }
  set location [$inst getLocation]
  dict lappend domains $clock [list $inst [lindex $location 0] [lindex $location 1]]
}

# Chains 0 to 6 share the core clock's flip-flops in columns of equal count, chain 7 takes the
# ring clock's. Each column is walked in snakes about 20 um wide, an even number of them, so that
# a chain starts and ends at its north edge, near the scan pins.
set snake_width [expr {20 * $dbu}]
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chain_count [expr {$scan_chain_count - 1}]
set clk_count [llength $clk_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain == $scan_ring_chain} {
    set column [lsort -integer -index 1 [dict get $domains ring_clk]]
  } else {
    set column [lrange $clk_flops [expr {$chain * $clk_count / $clk_chain_count}] \
      [expr {($chain + 1) * $clk_count / $clk_chain_count - 1}]]
  }
  if {[llength $column] == 0} {
    error "scan: chain $chain has no flip-flops"
  }
  set west [lindex $column 0 1]
  set width [expr {[lindex $column end 1] - $west + 1}]
  set snakes [expr {max(2, 2 * round($width / (2.0 * $snake_width)))}]
  set order {}
  for {set snake 0} {$snake < $snakes} {incr snake} {
    set members {}
    foreach flop $column {
      if {([lindex $flop 1] - $west) * $snakes / $width == $snake} {
        lappend members $flop
      }
    }
    lappend order {*}[lsort -integer [expr {$snake % 2 ? "-increasing" : "-decreasing"}] -index 2 $members]
  }

  # A chain ends on a flip-flop that drives no port, is no synchronizer stage and has a reset, so
  # that scan_out is known from reset on in functional mode.
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $order $last 0]
    set q_net [[$inst findITerm Q] getNet]
    set sync 0
    foreach pattern $scan_sync_patterns {
      if {[string match $pattern [$inst getName]]} {
        set sync 1
      }
    }
    set reset_net [[$inst findITerm RESET_B] getNet]
    set reset 1
    if {$reset_net eq "NULL"} {
      set reset 0
    } else {
      foreach iterm [$reset_net getITerms] {
        if {[string match *tiehi* [[[$iterm getInst] getMaster] getName]]} {
          set reset 0
        }
      }
    }
    if {!$sync && $reset && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
      break
    }
  }
  if {$last < 0} {
    error "scan: chain $chain has no flip-flop that may end it"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}

# Stitch: scan_in[k], the chain's flip-flops from Q to SCD, scan_out[k]; scan_en to every SCE
set scan_enable [[port_net $block scan_en] getNet]
set report [open $reports_dir/scan_chains.rpt w]
set chain 0
foreach order $chains {
  set previous [[port_net $block "scan_in\[$chain\]"] getNet]
  set clock [expr {$chain == $scan_ring_chain ? "ring_clk" : "clk"}]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
    }
    set previous [$q getNet]
    puts $report "$chain $clock [$inst getName]"
  }

  # The RTL ties the scan outputs low. The tie cell or buffer that drove the port goes with the old
  # net when it drives nothing else; a tie cell shared with the memories' tied pins stays.
  set out [port_net $block "scan_out\[$chain\]"]
  set old_net [$out getNet]
  $out disconnect
  $out connect $previous
  set loads [$old_net getITerms]
  if {[llength [$old_net getBTerms]] == 0 && [llength $loads] <= 1} {
    foreach iterm $loads {
      if {[string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]] ||
          [string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old_net getITerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan: chain $chain on $clock, [llength $order] flip-flops"
  incr chain
}
close $report

# Timing-driven placement from the first one's places. It sizes and buffers nothing, so that this
# stage holds the netlist as synthesis and scan left it, and its utilization is the netlist's own.
if {[file exists $sdc_file]} {
  global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
  puts "place: no constraints at $sdc_file, so the second placement is by wire length alone"
  global_placement -incremental -density $place_density
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner, ideal clocks, before any repair. The resets and scan_en have no
# buffer trees yet, so the recovery checks read far worse than they will.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/place_timing.rpt
report_wns -digits 3 > $reports_dir/place_wns.rpt
report_tns -digits 3 >> $reports_dir/place_wns.rpt

write_stage 3_place
