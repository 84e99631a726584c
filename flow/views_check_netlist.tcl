# Read-back of the netlist, parasitics and constraints views against the kit's Liberty alone
source [file dirname [info script]]/common.tcl

set design $::env(VIEWS_DESIGN)
set stem $::env(VIEWS_DIR)/$design
set faults 0
proc fault {message} {
  puts "FAULT views: $message"
  incr ::faults
}

# Netlist against the cell and macro Liberty
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $stem.v
link_design $design
set ports [get_ports *]
set instances [get_cells *]
set unlinked {}
foreach instance $instances {
  if {[llength [get_lib_cells -quiet -of_objects $instance]] == 0} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  fault "[llength $unlinked] instances of $stem.v have no Liberty cell, [lindex $unlinked 0] the first"
}
puts "views: netlist $design links with [llength $instances] instances and [llength $ports] ports"

# Parasitics
# The memories' unused outputs (port B of the two-port banks, the bits above the word) drive no
# net and have no parasitics, so only drivers with a load count.
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner ${stem}_$name.spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fault "no annotation count after reading ${stem}_$name.spef"
    continue
  }
  set loaded 0
  foreach line [split $report "\n"] {
    if {![regexp {^ (\S+)$} $line -> pin_name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
      incr loaded
    }
  }
  if {$loaded + $partial > 0} {
    fault "${stem}_$name.spef leaves $loaded loaded drivers unannotated and $partial in part"
  } else {
    puts "views: parasitics $name annotate every loaded driver ($unannotated open outputs)"
  }
}

# Constraints of each mode, alone
foreach mode {func shift} {
  link_design $design
  read_sdc ${stem}_$mode.sdc
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  if {$clocks ne {clk ring_clk}} {
    fault "${stem}_$mode.sdc defines the clocks {$clocks}"
  } else {
    puts "views: constraints $mode read with clocks $clocks"
  }
}

# Wrapper for the read-back of the abstract and the timing views
set directions [dict create]
set msbs [dict create]
foreach port $ports {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    dict set msbs $name [expr {max($bit, [dict exists $msbs $name] ? [dict get $msbs $name] : 0)}]
  }
  dict set directions $name [get_property $port direction]
}
set wrapper [open $::env(VIEWS_WRAPPER) w]
puts $wrapper "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $msbs $name] ? "\[[dict get $msbs $name]:0\] " : ""}]
  puts $wrapper "  $direction $range$name;"
}
set connections [lmap name [dict keys $directions] {string cat . $name ( $name )}]
puts $wrapper "  $design u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

if {$faults > 0} {
  error "views: $faults faults in the netlist, parasitics or constraints views"
}
puts "PASS views: netlist, parasitics and constraints read back"
