# Setup margin on the routed design, for the ECO stages
#
# The timing repair weighs area against slack and stops at its own margin. In runs r51 and r48 the
# slow corner kept +0.022 ns (base) and +0.026 ns (revision B) against the specification's margin of
# 0.1 ns, on three kinds of path: SRAM reads into the inverse engine's read captures through a
# buf_1 on about 50 fF and two nand2_1; SRAM reads into the forward engines' captures across bank
# channel 0, already on a chain of inv_8; and in revision B an accumulator write-data pin behind
# two inv_1 that drive 178 fF and 136 fF. The rows around the SRAMs' data pins are full: a 100 um
# square at a read capture has no free site once fill and decap cells are out.
#
# raise_setup_margin takes each endpoint under the target at the slow corner in turn, the worst
# first, twice over. For each gate on its data path it tries the other drive strengths of the same
# function and keeps the best. A wider cell stays where the free sites beside it allow, or moves to
# the nearest free sites within move_reach, or within far_reach where it gains far_gain; no other
# cell moves. Where the data path leaves the endpoint short, each clock buffer from the capturing
# register's clock pin up to its clock gate may become a weaker one of the same kind, which delays
# that clock; a narrower cell always fits. A change stands only if it raises the endpoint's slack
# and keeps the guards: no setup slack anywhere below the lesser of the target and the worst before,
# no hold slack below the lesser of hold_floor and the worst before, no new slew or capacitance
# violation, and the clock slew bounds below at the sinks and buffers that a weaker clock buffer
# drives. The slacks are the timer's on the parasitics that the stage has read; the final
# extraction decides.

namespace eval setup_margin {
  variable rows {}
  variable spans {}
  variable dbu 1000
  variable changed {}
  # A resized cell that has no room beside it moves at most this far (um): the timer still sees
  # the wires as routed, which a short move hardly changes.
  variable move_reach 10.0
  # Up to far_reach (um) where it gains at least far_gain (ns): a move of 30 um adds some 10 fF of
  # wire to the cell's nets, which costs a gate of drive 2 or more about 0.02 ns.
  variable far_reach 30.0
  variable far_gain 0.1
  # No change may leave a hold slack under this (ns) that was not there before; the ECO's hold
  # repair aims at 0.03 ns, and a new short path would need buffers where no site is free.
  variable hold_floor 0.05
  # Slew (ns, slow corner) that a weaker clock buffer may leave at its loads
  variable clock_slew_bound 0.11
  variable clock_node_bound 0.3
}

# Free sites: each row's span and the cells that stand in it
proc setup_margin::map_rows {} {
  variable rows
  variable spans
  variable dbu
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [dict create]
  set spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict set spans [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  }
  # The placement blockages that are not soft, those at the channels' mouths with a density bound
  # too, take no new cell: the legalizer counts a cell that reaches into one as outside the rows.
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    dict for {row_y pieces} $rows {
      if {$row_y < [$box yMax] && $row_y + $height > [$box yMin]} {
        dict set spans $row_y blockage_$count [list [$box xMin] [$box xMax]]
      }
    }
    incr count
  }
}

# The free interval around x0..x1 in the row at y, leaving out the cell named skip
proc setup_margin::free_interval {y x0 x1 skip} {
  variable rows
  variable spans
  if {![dict exists $rows $y]} {
    return {}
  }
  set limit {}
  foreach row [dict get $rows $y] {
    lassign $row row_x0 row_x1
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set limit [list $row_x0 $row_x1]
      break
    }
  }
  if {$limit eq ""} {
    return {}
  }
  lassign $limit left right
  if {[dict exists $spans $y]} {
    dict for {name span} [dict get $spans $y] {
      if {$name eq $skip} {
        continue
      }
      lassign $span s0 s1
      if {$s0 < $x1 && $s1 > $x0} {
        return {}
      }
      if {$s1 <= $x0 && $s1 > $left} {
        set left $s1
      }
      if {$s0 >= $x1 && $s0 < $right} {
        set right $s0
      }
    }
  }
  return [list $left $right]
}

# Where a cell can stand with the given width: in place where the free sites beside it allow, or
# else on the nearest free sites within the given reach in um, as {x y orient}, or {}
proc setup_margin::fit_in_place {inst width reach} {
  set box [$inst getBBox]
  set y [$box yMin]
  set x0 [$box xMin]
  set interval [free_interval $y $x0 [$box xMax] [$inst getName]]
  if {$interval ne ""} {
    lassign $interval left right
    if {$x0 + $width <= $right} {
      return [list $x0 $y [$inst getOrient]]
    }
    if {$right - $width >= $left} {
      return [list [expr {$right - $width}] $y [$inst getOrient]]
    }
  }
  return [free_site [expr {($x0 + [$box xMax]) / 2}] $y $width $reach]
}

# The nearest free sites for a cell of the given width, up to reach um from (x, y)
proc setup_margin::free_site {x y width reach} {
  variable rows
  variable spans
  variable dbu
  set best {}
  set best_distance {}
  set reach [expr {round($reach * $dbu)}]
  dict for {row_y pieces} $rows {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    foreach piece $pieces {
      lassign $piece row_x0 row_x1 pitch orient
      set taken [list [list $row_x0 $row_x0] [list $row_x1 $row_x1]]
      if {[dict exists $spans $row_y]} {
        dict for {name span} [dict get $spans $row_y] {
          lassign $span s0 s1
          if {$s1 > $row_x0 && $s0 < $row_x1} {
            lappend taken $span
          }
        }
      }
      set taken [lsort -integer -index 0 $taken]
      set end $row_x0
      foreach span $taken {
        lassign $span s0 s1
        # Sites of the row between the cells, nearest x
        set first [expr {$row_x0 + int(ceil(double($end - $row_x0) / $pitch)) * $pitch}]
        set last [expr {$row_x0 + int(floor(double($s0 - $width - $row_x0) / $pitch)) * $pitch}]
        if {$last >= $first} {
          set wanted [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $pitch) * $pitch}]
          set site [expr {max($first, min($last, $wanted))}]
          set distance [expr {abs($site + $width / 2 - $x) + abs($row_y - $y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            if {$distance <= $reach} {
              set best [list $site $row_y $orient]
              set best_distance $distance
            }
          }
        }
        set end [expr {max($end, $s1)}]
      }
    }
  }
  return $best
}

proc setup_margin::note_span {inst} {
  variable spans
  set box [$inst getBBox]
  foreach row_y [dict keys $spans] {
    if {[dict exists $spans $row_y [$inst getName]]} {
      dict unset spans $row_y [$inst getName]
    }
  }
  dict set spans [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
}

# Objects by their full names, which hold brackets
proc setup_margin::pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc setup_margin::cell {name} {
  return [get_cells [string map {[ \\[ ] \\]} $name]]
}

# Slack of one pin, and the worst slack of the design, at setup, in ns
proc setup_margin::pin_slack {pin_name} {
  return [get_property [pin $pin_name] slack_max]
}

proc setup_margin::worst_slack {} {
  return [expr {1e9 * [sta::worst_slack_cmd max]}]
}

proc setup_margin::endpoints {target} {
  set found {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $target -sort_by_slack] {
    set pin [[$path_end endpoint] pin]
    lappend found [list [get_full_name $pin] [expr {1e9 * [$path_end slack]}] $path_end]
  }
  return $found
}

# The cells that a change may touch: logic gates and buffers, not registers, clock gates, clock
# buffers, hold delay cells, spares, ties, fill or diodes
proc setup_margin::sizable {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} {
    return 0
  }
  foreach pattern {clkbuf_* skew_buffer_* spare_* hold* scan_delay_* eco_antenna_*} {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern {*dfrbp* *dllrq* *dlhq* *slgcp* *lgcp* *dlygate* *tie* *fill* *decap* *antenna* *sighold*} {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return [regexp {^sg13g2_[a-z0-9]+_[0-9]+$} $master]
}

proc setup_margin::variants {master_name} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master_name -> stem size]} {
    return {}
  }
  set db [ord::get_db]
  set found [dict create]
  foreach cell [get_lib_cells ${stem}_*] {
    set name [get_name $cell]
    if {[regexp "^${stem}_(\[0-9\]+)\$" $name -> other] && $name ne $master_name && [$db findMaster $name] ne "NULL"} {
      dict set found $name $other
    }
  }
  set names {}
  foreach {name other} [lsort -integer -index 1 -stride 2 $found] {
    lappend names $name
  }
  return $names
}

# The gates on a path, from its endpoint back to its startpoint
proc setup_margin::path_gates {path_end} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin [[$path_end path] pins] {
    set inst_name [get_full_name [$pin instance]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match *dfrbp* $master] || [string match *dllrq* $master]} {
      if {[sta::pin_direction $pin] eq "output" || [llength $gates] > 0} {
        break
      }
      continue
    }
    if {[sta::pin_direction $pin] eq "output" && $inst_name ni $gates} {
      lappend gates $inst_name
    }
  }
  return $gates
}

# The design's state that no change may make worse: the worst setup slack below the target, the
# worst hold slack below the hold floor, and the counts of slew and capacitance violations
proc setup_margin::guards {target} {
  variable hold_floor
  return [list [expr {min($target, [worst_slack])}] [expr {min($hold_floor, 1e9 * [sta::worst_slack_cmd min])}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc setup_margin::guards_hold {guards} {
  lassign $guards setup_floor hold_floor slews caps
  return [expr {[worst_slack] >= $setup_floor - 0.0005 && 1e9 * [sta::worst_slack_cmd min] >= $hold_floor - 0.0005
    && [sta::max_slew_violation_count] <= $slews && [sta::max_capacitance_violation_count] <= $caps}]
}

# The best of the given masters for one cell, by the slack at one pin; returns the slack
proc setup_margin::try_masters {inst_name pin_name target masters} {
  variable changed
  variable move_reach
  variable far_reach
  variable far_gain
  set block [ord::get_db_block]
  set db [ord::get_db]
  set inst [$block findInst $inst_name]
  set original [[$inst getMaster] getName]
  set best_master $original
  set best_site {}
  set before [pin_slack $pin_name]
  set best_slack $before
  set guards [guards $target]
  foreach variant $masters {
    set master [$db findMaster $variant]
    set site [fit_in_place $inst [$master getWidth] $move_reach]
    set gain 0.002
    if {$site eq ""} {
      set site [fit_in_place $inst [$master getWidth] $far_reach]
      set gain $far_gain
    }
    if {$site eq ""} {
      continue
    }
    replace_cell [cell $inst_name] $variant
    set slack [pin_slack $pin_name]
    if {$slack > $best_slack + $gain && [guards_hold $guards] && [clock_slew_holds $inst]} {
      set best_slack $slack
      set best_master $variant
      set best_site $site
    }
    replace_cell [cell $inst_name] $original
  }
  if {$best_master ne $original} {
    replace_cell [cell $inst_name] $best_master
    lassign $best_site x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    note_span $inst
    if {[dict exists $changed $inst_name]} {
      set original [lindex [dict get $changed $inst_name] 0]
    }
    dict set changed $inst_name [list $original $best_master]
    puts [format "setup margin: %s %s -> %s, %s %.3f -> %.3f ns" $inst_name $original $best_master \
      $pin_name $before $best_slack]
  }
  return $best_slack
}

# A weaker clock buffer keeps the slew at the slow corner within clock_slew_bound at the sinks that
# it drives, directly or through one more buffer, and within clock_node_bound at the buffers among
# its loads. Sign-off bounds the slew at the sinks' clock pins at the typical corner, where slews
# are lower.
proc setup_margin::clock_slew_holds {inst} {
  variable clock_slew_bound
  variable clock_node_bound
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$inst findITerm X] getNet] eq "NULL"} {
    return 1
  }
  set pending [list [list [[$inst findITerm X] getNet] 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set slew [get_property [pin "[$load getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        if {$slew > $clock_node_bound} {
          return 0
        }
        if {$depth == 0 && [[$load findITerm X] getNet] ne "NULL"} {
          lappend pending [list [[$load findITerm X] getNet] 1]
        }
      } elseif {$slew > $clock_slew_bound} {
        return 0
      }
    }
  }
  return 1
}

proc setup_margin::worst_clock_pin_slew {} {
  set worst 0
  set worst_name ""
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![string match *dfrbp* [[$inst getMaster] getName]]} {
      continue
    }
    set slew [get_property [pin "[$inst getName]/CLK"] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_name [$inst getName]
    }
  }
  return [format "%.3f ns at %s" $worst $worst_name]
}

# The clock buffers from a register's clock pin up to its clock gate or the tree's root
proc setup_margin::clock_buffers {inst_name clock_pin} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst_name] findITerm $clock_pin]
  set found {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend found [$driver getName]
    set iterm [$driver findITerm A]
  }
  return $found
}

# Drive strengths on the data path of one endpoint, then slower clock buffers ahead of its register
proc setup_margin::size_path {pin_name path_end target} {
  set block [ord::get_db_block]
  set slack [pin_slack $pin_name]
  foreach inst_name [path_gates $path_end] {
    if {![sizable [$block findInst $inst_name]]} {
      continue
    }
    set slack [try_masters $inst_name $pin_name $target [variants [[[$block findInst $inst_name] getMaster] getName]]]
    if {$slack >= $target} {
      return
    }
  }
  # A weaker clock buffer delays the capturing register's clock; narrower, it always fits. The
  # guards keep every other register's setup and hold and the slew limits.
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> register data_pin] || [$block findInst $register] eq "NULL"} {
    return
  }
  set clock_pin CLK
  if {[[[$block findInst $register] getMaster] isBlock]} {
    set clock_pin [string index $data_pin 0]_CLK
  }
  if {[[$block findInst $register] findITerm $clock_pin] eq "NULL"} {
    return
  }
  foreach inst_name [clock_buffers $register $clock_pin] {
    set master_name [[[$block findInst $inst_name] getMaster] getName]
    regexp {_([0-9]+)$} $master_name -> size
    set weaker {}
    foreach variant [variants $master_name] {
      if {[regexp {_([0-9]+)$} $variant -> other] && $other < $size} {
        lappend weaker $variant
      }
    }
    set slack [try_masters $inst_name $pin_name $target [lreverse $weaker]]
    if {$slack >= $target} {
      return
    }
  }
}

# Each endpoint under the target in turn, the worst first
proc raise_setup_margin {target} {
  setup_margin::map_rows
  puts [format "setup margin: worst register clock pin slew at the slow corner %s before" [setup_margin::worst_clock_pin_slew]]
  foreach pass {1 2} {
    # Each endpoint once a pass, the worst first, from a fresh list after each change
    set tried [dict create]
    while {1} {
      set next {}
      foreach end [setup_margin::endpoints $target] {
        if {![dict exists $tried [lindex $end 0]]} {
          set next $end
          break
        }
      }
      if {$next eq ""} {
        break
      }
      lassign $next pin_name slack path_end
      dict set tried $pin_name 1
      setup_margin::size_path $pin_name $path_end $target
    }
  }
  set short [setup_margin::endpoints $target]
  puts [format "setup margin: worst register clock pin slew at the slow corner %s after" [setup_margin::worst_clock_pin_slew]]
  puts [format "setup margin: %d cells resized, worst setup slack %.3f ns, %d endpoints under %.2f ns" \
    [dict size $setup_margin::changed] [setup_margin::worst_slack] [llength $short] $target]
  foreach end [lrange $short 0 9] {
    puts [format "setup margin: short %s %.3f ns" [lindex $end 0] [lindex $end 1]]
  }
}
