# Block figures of a placed or routed layout: outline, utilization, clock skew and insertion delay
source [file dirname [info script]]/../flow/common.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL block figures: $name is not set"
    exit 1
  }
  return $default
}

set def_file [setting FIGURES_DEF ""]
set figures_file [setting FIGURES_REPORT ""]
set utilization_range [setting UTILIZATION_RANGE "50 56"]
set clock_tree [setting CLOCK_TREE optional]
foreach path [list $def_file $sdc_file] {
  if {![file isfile $path]} {
    puts "FAIL block figures: missing input $path"
    exit 1
  }
}

read_libraries
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Utilization: standard cells, scan flip-flops and spares included, over the core outside the macro
# outlines. Fill and decap cells are physical only and are left out.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set macro_area [expr {$macro_area + double($width) * $height / $dbu / $dbu}]
    }
    incr macro_count
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# Spares as the settings place them, and the decap cells
# Each group of the settings must stand whole, fixed, centred on its site, with every input on a
# tie net of its own group and every output open. A spare that a metal-only change put to use (named
# in USED_SPARES) has every input on a logic net instead, and drives at least one net.
set used_spares [expr {[info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : {}}]
set faults {}
set spare_area 0.0
set spare_count 0
set group_width 0
foreach master_name $spare_cells {
  incr group_width [[[ord::get_db] findMaster $master_name] getWidth]
}
foreach {group x y} $spare_sites {
  set west ""
  set index 0
  foreach master_name $spare_cells {
    set inst [$block findInst spare_${group}_$index]
    incr index
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
      lappend faults "spare group $group lacks its $master_name"
      continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_count
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "spare [$inst getName] is not fixed"
    }
    if {$west eq ""} {
      set west [[$inst getBBox] xMin]
      set row_y [[$inst getBBox] yMin]
      set next_x $west
    }
    if {[[$inst getBBox] xMin] != $next_x || [[$inst getBBox] yMin] != $row_y} {
      lappend faults "spare group $group is not at its site $x $y"
    }
    set next_x [[$inst getBBox] xMax]
    if {[$inst getName] in $used_spares} {
      set driven 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || [string match spare_*_tie_* [$net getName]])} {
          lappend faults "used spare [$inst getName] pin [[$iterm getMTerm] getName] is not on a logic net"
        } elseif {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
          incr driven
        }
      }
      if {$driven == 0} {
        lappend faults "used spare [$inst getName] drives no net"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_${group}_tie_* [$net getName]])} {
        lappend faults "spare [$inst getName] pin [[$iterm getMTerm] getName] is not tied in its group"
      } elseif {[$iterm getIoType] eq "OUTPUT" && ![string match sg13g2_tie* $master_name] && $net ne "NULL"} {
        lappend faults "spare [$inst getName] output [[$iterm getMTerm] getName] drives [$net getName]"
      }
    }
  }
  if {$west ne "" && (abs($west + $group_width / 2 - round($x * $dbu)) > round($site_width * $dbu) ||
                      round($y * $dbu) < $row_y || round($y * $dbu) >= $row_y + round($row_height * $dbu))} {
    lappend faults "spare group $group is not at its site $x $y"
  }
}
set decap_count 0
set decap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $decap_cells} {
    incr decap_count
    set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Clock networks
# Each clock port's net is followed through buffers, inverters and clock gates to its sinks: the
# flip-flops' CLK pins and the memories' clock pins.
proc clock_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL block figures: no clock port $port"
    exit 1
  }
  set nets [list [$bterm getNet]]
  set sinks {}
  set tree_cells 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set library_cell [get_lib_cells -quiet */[$master getName]]
      if {[$master isBlock]} {
        lappend sinks "[$inst getName]/$pin"
      } elseif {$pin eq "CLK" && [$master findMTerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK"} {
        lappend sinks "[$inst getName]/$pin"
      } elseif {$library_cell ne "" &&
                ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $tree_cells $sinks]
}

set figures [list \
  [list die_width_um [format %.2f $die_width]] \
  [list die_height_um [format %.2f $die_height]] \
  [list die_area_mm2 [format %.4f [expr {$die_width * $die_height / 1e6}]]] \
  [list core_width_um [format %.2f $core_width]] \
  [list core_height_um [format %.2f $core_height]] \
  [list core_area_mm2 [format %.4f [expr {$core_width * $core_height / 1e6}]]] \
  [list macros $macro_count] \
  [list macro_area_um2 [format %.1f $macro_area]] \
  [list standard_cells $cell_count] \
  [list standard_cell_area_um2 [format %.1f $cell_area]] \
  [list utilization_pct [format %.2f $utilization]] \
  [list spare_cells $spare_count] \
  [list spare_cells_used [llength $used_spares]] \
  [list spare_area_um2 [format %.1f $spare_area]] \
  [list utilization_without_spares_pct [format %.2f [expr {100.0 * ($cell_area - $spare_area) / $free_area}]]] \
  [list decap_cells $decap_count] \
  [list decap_area_um2 [format %.1f $decap_area]]]

# Skew and insertion delay at the slow corner, once a tree is built
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set missing_tree {}
foreach port {clk ring_clk} {
  lassign [clock_network $port] tree_cells sinks
  lappend figures [list ${port}_sinks [llength $sinks]] [list ${port}_tree_cells $tree_cells]
  if {$tree_cells == 0} {
    lappend missing_tree $port
    lappend figures [list ${port}_insertion_ns "not measured, no tree"] [list ${port}_skew_ns "not measured, no tree"]
    continue
  }
  set arrivals {}
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL block figures: no clock arrival at $sink"
      exit 1
    }
    lappend arrivals $arrival
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend figures [list ${port}_insertion_ns [format "%.3f to %.3f" $earliest $latest]] \
    [list ${port}_skew_ns [format %.3f [expr {$latest - $earliest}]]]
}
lappend figures [list clock_parasitics $parasitics]

# Table and file
file mkdir [file dirname $figures_file]
set report [open $figures_file w]
puts "block figures of $def_file"
foreach figure $figures {
  lassign $figure name value
  puts [format "  %-32s %s" $name $value]
  puts $report "$name $value"
}
close $report

lassign $utilization_range lowest highest
if {$utilization < $lowest || $utilization > $highest} {
  lappend faults [format "utilization %.2f%% outside %s%% to %s%%" $utilization $lowest $highest]
}
if {$clock_tree eq "expected" && [llength $missing_tree] > 0} {
  lappend faults "no clock tree on [join $missing_tree {, }]"
}
if {[llength $faults] > 0} {
  puts "FAIL block figures: [join $faults {; }]"
  exit 1
}
puts [format "PASS block figures: utilization %.2f%%, written to %s" $utilization $figures_file]
