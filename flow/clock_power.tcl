# Clock tree power on the routed design, for the ECO stages
#
# The tree builder sizes its buffers for delay: in run r54 the base's tree had 84 buf_16 and 287
# buf_8, a buf_16 at the root of every gated net, and the buffers' own internal power was 2.9 of
# the tree's 5.6 mW. lower_clock_power gives each clock buffer, the strongest first, the weakest
# cell of its kind that keeps the guards of the setup-margin pass: no setup slack below the lesser
# of the target and the worst before, no hold slack below the lesser of the hold floor and the
# worst before, no new slew or capacitance violation, and the clock slew bounds at the sinks and
# buffers that the weaker buffer drives. Base hold was 2 ps over its margin at sign-off (run r54),
# so no change may add an endpoint under the hold floor either. A narrower cell always fits in
# place, so no cell moves.

namespace eval clock_power {
  variable changed {}
  variable arrival {}
  variable clock_of {}
  variable sum {}
  variable count {}
  # Registers whose clock buffers, up to their clock gate, keep their cells (glob patterns)
  variable keep_sinks {}
}

# Whether a buffer's branch, down to the clock pins and gates that it reaches through buffers,
# clocks a register that keep_sinks names
proc clock_power::kept {inst} {
  variable keep_sinks
  if {[llength $keep_sinks] == 0} {
    return 0
  }
  set pending [list [[$inst findITerm X] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm X] getNet]
        continue
      }
      foreach pattern $keep_sinks {
        if {[string match $pattern [$load getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Registers on port paths, by clock, as their clock pins' names. Sign-off holds their clock
# arrivals within 0.5 ns of the mean arrival at all of the clock's registers, from which the port
# budgets count, at every corner.
proc clock_power::port_registers {} {
  set ports [get_ports {direct_* reflected_* epoch wave_* ring_in_* ring_out_* scan_in* scan_out*}]
  set registers [dict create]
  set inputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "input" ? [get_full_name $port] : [continue]}}]]
  set outputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "output" ? [get_full_name $port] : [continue]}}]]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend pins {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_property $pin instance]
    if {![string match *dfrbp* [get_name [get_property $inst liberty_cell]]]} {
      continue
    }
    set clock_pin "[string map {[ \\[ ] \\]} [get_full_name $inst]]/CLK"
    if {[dict exists $clock_power::clock_of $clock_pin]} {
      dict set registers [dict get $clock_power::clock_of $clock_pin] $clock_pin 1
    }
  }
  return $registers
}

# Clock arrival (ns, slow corner) at every register's clock pin, and each clock's sum of them
proc clock_power::read_arrivals {} {
  variable arrival
  variable clock_of
  variable sum
  variable count
  set arrival [dict create]
  set clock_of [dict create]
  set sum [dict create]
  set count [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *dfrbp* [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"
        || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set name "[$inst getName]/CLK"
    set clocks [get_property [setup_margin::pin $name] clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set value [get_property [setup_margin::pin $name] arrival_max_rise]
    dict set arrival $name $value
    dict set clock_of $name $clock
    dict set sum $clock [expr {([dict exists $sum $clock] ? [dict get $sum $clock] : 0.0) + $value}]
    dict incr count $clock
  }
}

# The register clock pins below a cell's output, through buffers and clock gates
proc clock_power::cone {inst} {
  set found {}
  set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}]
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {[string match sg13g2_slgcp* $master]} {
        lappend pending [[$load findITerm GCLK] getNet]
      } elseif {[dict exists $clock_power::arrival "[$load getName]/[[$iterm getMTerm] getName]"]} {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# The arrivals below a buffer's driver, which a change of the buffer moves; returns the old ones
proc clock_power::update_arrivals {inst} {
  variable arrival
  variable clock_of
  variable sum
  set top $inst
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_* [[[$iterm getInst] getMaster] getName]]} {
      set top [$iterm getInst]
    }
  }
  set old {}
  foreach pin [cone $top] {
    set before [dict get $arrival $pin]
    set value [get_property [setup_margin::pin $pin] arrival_max_rise]
    lappend old $pin $before
    dict set arrival $pin $value
    set clock [dict get $clock_of $pin]
    dict set sum $clock [expr {[dict get $sum $clock] + $value - $before}]
  }
  return $old
}

proc clock_power::restore_arrivals {old} {
  variable arrival
  variable clock_of
  variable sum
  foreach {pin before} $old {
    set clock [dict get $clock_of $pin]
    dict set sum $clock [expr {[dict get $sum $clock] + $before - [dict get $arrival $pin]}]
    dict set arrival $pin $before
  }
}

# The largest distance (ns) of a port register's clock arrival from its clock's mean
proc clock_power::port_skew {registers} {
  variable arrival
  variable sum
  variable count
  set worst 0.0
  dict for {clock members} $registers {
    set mean [expr {[dict get $sum $clock] / [dict get $count $clock]}]
    foreach pin [dict keys $members] {
      set worst [expr {max($worst, abs([dict get $arrival $pin] - $mean))}]
    }
  }
  return $worst
}

# Endpoints with less hold slack than the floor (ns), at any corner
proc clock_power::short_holds {} {
  set count 0
  foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $setup_margin::hold_floor] {
    incr count
  }
  return $count
}

# The tree's buffers, strongest first, then by name so that runs repeat
proc clock_power::buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size < 4} {
      continue
    }
    if {![string match clkbuf_* $name] && ![string match skew_buffer_* $name]} {
      continue
    }
    if {[clock_power::kept $inst]} {
      continue
    }
    lappend found [list $name $size]
  }
  return [lsort -integer -decreasing -index 1 [lsort -index 0 $found]]
}

proc lower_clock_power {target} {
  set block [ord::get_db_block]
  set tried 0
  set start [clock seconds]
  set short_holds [clock_power::short_holds]
  set holds_before $short_holds
  # Port registers stay within 0.40 ns of their clock's mean arrival, or as far as they were.
  # Sign-off reads the distance with the early derate of 0.95 (0.38 ns) against its 0.5 ns, and
  # the routes that follow the pass moved clock arrivals by up to 0.1 ns (run r58). In runs r61
  # and r62 a pass without this guard left a sample valid 0.55 and 0.54 ns early.
  clock_power::read_arrivals
  set port_registers [clock_power::port_registers]
  set skew_before [clock_power::port_skew $port_registers]
  set skew_bound [expr {max($skew_before + 0.005, 0.40)}]
  foreach entry [clock_power::buffers] {
    lassign $entry inst_name size
    set inst [$block findInst $inst_name]
    set original [[$inst getMaster] getName]
    set weaker {}
    foreach variant [setup_margin::variants $original] {
      if {[regexp {_([0-9]+)$} $variant -> other] && $other < $size && $other >= 2} {
        lappend weaker $variant
      }
    }
    set guards [setup_margin::guards $target]
    set kept $original
    foreach variant $weaker {
      incr tried
      replace_cell [setup_margin::cell $inst_name] $variant
      set old [clock_power::update_arrivals $inst]
      if {[setup_margin::guards_hold $guards] && [setup_margin::clock_slew_holds $inst]
          && [clock_power::port_skew $port_registers] <= $skew_bound} {
        set holds [clock_power::short_holds]
        if {$holds <= $short_holds} {
          set short_holds $holds
          set kept $variant
          break
        }
      }
      replace_cell [setup_margin::cell $inst_name] $original
      clock_power::restore_arrivals $old
    }
    if {$kept ne $original} {
      dict set clock_power::changed $inst_name [list $original $kept]
    }
  }
  set counts [dict create]
  dict for {name change} $clock_power::changed {
    dict incr counts [join $change " -> "]
  }
  dict for {change count} $counts {
    puts "clock power: $count x $change"
  }
  puts [format "clock power: %d buffers weaker after %d trials in %d s, worst setup %.3f ns, worst hold %.3f ns" \
    [dict size $clock_power::changed] $tried [expr {[clock seconds] - $start}] \
    [setup_margin::worst_slack] [expr {1e9 * [sta::worst_slack_cmd min]}]]
  puts "clock power: endpoints under $setup_margin::hold_floor ns of hold $holds_before before, $short_holds after"
  set skew_after [clock_power::port_skew $port_registers]
  clock_power::read_arrivals
  puts [format "clock power: %d port registers, arrivals at most %.3f ns from their clock's mean before, %.3f ns after (%.3f read afresh)" \
    [tcl::mathop::+ {*}[lmap {clock members} $port_registers {dict size $members}]] $skew_before $skew_after \
    [clock_power::port_skew $port_registers]]
}
