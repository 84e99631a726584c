# Clock trees and clock offsets of revision B, built more than once in its stages

set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The tree builder gives no net a rule of its own. The nets above the leaves take the clock rule
# once the offsets are in (apply_clock_rule), and so do the leaf nets that span 70 um or more (91
# in run r69's trees). The address and enable nets keep the minimum spacing here: with the rule
# they took revision B's global route from 329 to 1,101 tracks of overflow (run r69). Run r17 found
# that double spacing cost 0.10 to 0.15 ns of global-route setup slack across the crowded mouths of
# bank channel 1, before the channels were sized again (run r67).
proc build_clock_trees {} {
  estimate_parasitics -placement
  clock_tree_synthesis -buf_list $::clock_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 150 \
    -apply_ndr none {*}$::cts_options
  detailed_placement
  gather_leaf_buffers 100
}

# Leaf buffers far from their sinks
# Where the rows by a leaf's registers are full, legalization can put its buffer far away: 475 um
# from a power-detector read capture in the north strip in run r69, whose clock pin then had 296 ps
# of slew. Such a buffer goes back to the middle of its sinks, and the rows are legalized again,
# which places it at the nearest free site.
proc gather_leaf_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [clock_nets] upper leaves
  set moved 0
  foreach net $leaves {
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set driver_xy [list $x $y]
      } elseif {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {$driver eq "" || [llength $xs] == 0 || [$driver getPlacementStatus] ne "PLACED"} {
      continue
    }
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1]) > $limit * $dbu} {
      $driver setLocation $x $y
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
  }
  puts "clock: $moved leaf buffers more than $limit um from their sinks moved back to them"
}

# Clock offsets of the inverse engine's read captures and the accumulator's sum registers, as in
# the base: a chain of clock buffers on each of their leaf nets
proc insert_clock_offsets {suffix} {
  set capture_pins [dict create]
  set capture_chains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  set chains 0
  dict for {net_name pins} $capture_pins {
    set stage 0
    foreach cell [dict get $capture_chains $net_name] {
      insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name skew_buffer_${suffix}_${chains}_$stage \
        -net_name skew_net_${suffix}_${chains}_$stage
      incr stage
    }
    incr chains
  }
  puts "clock: $chains delayed clock nets before [llength [join [dict values $capture_pins]]] clock pins"
  detailed_placement
  apply_clock_rule 70 0
}
