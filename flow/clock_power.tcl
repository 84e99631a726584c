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

# Registers on port paths, by clock. Sign-off holds their clock arrivals within 0.5 ns of their
# mean at every corner, where the port budgets count from that mean.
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
    set inst [get_full_name [get_property $pin instance]]
    if {![string match *dfrbp* [get_name [get_property [get_property $pin instance] liberty_cell]]]} {
      continue
    }
    set clock_pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/CLK]
    if {[llength $clock_pin] == 0} {
      continue
    }
    foreach clock [get_property $clock_pin clocks] {
      dict set registers [get_name $clock] $inst $clock_pin
    }
  }
  return $registers
}

# The largest distance (ns) of a port register's clock arrival from its clock's mean
proc clock_power::port_skew {registers} {
  set worst 0.0
  dict for {clock members} $registers {
    set arrivals [lmap pin [dict values $members] {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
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
  # Sign-off holds the port registers' arrivals within 0.5 ns of their mean. In run r61 a pass
  # without this guard left the reflected sample valid 0.55 ns early, where this timer read 0.43 ns
  # on the same extraction, so the pass keeps the spread within 0.32 ns here, or as it was.
  set port_registers [clock_power::port_registers]
  set skew_before [clock_power::port_skew $port_registers]
  set skew_bound [expr {max($skew_before + 0.005, 0.32)}]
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
  puts [format "clock power: %d port registers, arrivals at most %.3f ns from their mean before, %.3f ns after" \
    [tcl::mathop::+ {*}[lmap {clock members} $port_registers {dict size $members}]] $skew_before \
    [clock_power::port_skew $port_registers]]
}
