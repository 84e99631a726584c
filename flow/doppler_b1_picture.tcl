# Pictures of revision B1's final layout: the used spares and the nets that the change routed
source [file dirname [info script]]/common.tcl

set picture_width 640

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $results_dir/final.def
set ::used_spares [read [open $reports_dir/b1_spares_used.txt]]
set ::routed_nets {}
foreach line [split [read [open $reports_dir/b1_nets.rpt]] "\n"] {
  if {[llength $line] > 0} {
    lappend ::routed_nets [lindex $line 0]
  }
}

# The area of the used spares, with 20 um round it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::change_area {}
foreach name $::used_spares {
  set box [[$block findInst $name] getBBox]
  set corners [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$::change_area eq ""} {
    set ::change_area $corners
  } else {
    lassign $::change_area x0 y0 x1 y1
    lassign $corners a0 b0 a1 b1
    set ::change_area [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}
lassign $::change_area x0 y0 x1 y1
set ::change_area [list [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] [expr {$y1 + 20}]]

# The whole block, then the area of the change
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::used_spares {
    select -type Inst -name $name -highlight 3
  }
  foreach name $::routed_nets {
    select -type Net -name $name -highlight 0
  }
  puts "picture: [llength $::used_spares] spares and [llength $::routed_nets] nets highlighted"
  save_image -width $::picture_width $::reports_dir/b1_layout.png
  save_image -area $::change_area -width $::picture_width $::reports_dir/b1_change.png
} false
