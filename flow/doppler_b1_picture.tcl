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

# The whole block, then the ring node beside spare group west_6, where most of the change lies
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
  save_image -area {250 1170 420 1290} -width $::picture_width $::reports_dir/b1_change.png
} false
