# Read-back of the abstract and the timing views, as the chip will load them
set design $::env(VIEWS_DESIGN)
set stem $::env(VIEWS_DIR)/$design
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set faults 0
proc fault {message} {
  puts "FAULT views: $message"
  incr ::faults
}

# Abstract
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $stem.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "views: $stem.lef holds no macro $design"
}
if {[$master getType] ne "BLOCK"} {
  fault "$design is of class [$master getType], not BLOCK"
}

# Every signal pin on the north edge, and the supplies present
set height [$master getHeight]
set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    continue
  }
  lappend signal_pins $name
  if {[[$mterm getBBox] yMax] != $height} {
    fault "pin $name is not on the north edge"
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fault "supply pins {$supply_pins}, expected VDD and VSS"
}
set obstruction_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {[llength $obstruction_layers] == 0} {
  fault "$design has no obstructions"
}
puts [format "views: abstract %s %.2f x %.2f um, %d signal pins on the north edge, supplies %s, obstructions on %s" \
  $design [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns $height] [llength $signal_pins] \
  [join [lsort $supply_pins] {, }] [join $obstruction_layers {, }]]

# Timing views, one library for each corner, with the abstract's pins
define_corners slow fast
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_liberty -corner $corner ${stem}_$name.lib
  set cell [get_lib_cells -quiet ${design}_$name/$design]
  if {[llength $cell] != 1} {
    fault "${stem}_$name.lib has no cell $design in library ${design}_$name"
    continue
  }
  set lib_pins [lsort -unique [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  set missing {}
  foreach pin $signal_pins {
    if {$pin ni $lib_pins} {
      lappend missing $pin
    }
  }
  set extra {}
  foreach pin $lib_pins {
    if {$pin ni $signal_pins} {
      lappend extra $pin
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fault "${stem}_$name.lib lacks the pins {$missing} and adds {$extra}"
  } else {
    puts "views: timing view $name has the [llength $lib_pins] pins of the abstract"
  }
}

# Wrapper
read_verilog $::env(VIEWS_WRAPPER)
link_design ${design}_wrapper
set instance [[ord::get_db_block] findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
  fault "the wrapper does not instantiate the abstract of $design"
} else {
  set open {}
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [[$iterm getMTerm] getName]
    }
  }
  if {[llength $open]} {
    fault "the wrapper leaves the pins {$open} of $design open"
  }
  set linked [get_lib_cells -quiet -of_objects [get_cells u_block]]
  if {[llength $linked] == 0} {
    fault "the wrapper's $design has no timing view"
  } else {
    puts "views: wrapper links $design to its abstract and to [get_full_name $linked]"
  }
}

if {$faults > 0} {
  error "views: $faults faults in the abstract or timing views"
}
puts "PASS views: abstract and timing views read back"
