# Placed design: constraints, macros and supplies must be complete before routing
source flow/common.tcl
read_libraries
read_db $results_dir/3_place.odb
source $platform_dir/setRC.tcl
set faults {}

# Constraints that match nothing
# Every warning printed while the constraints are read names an object or list that matched nothing.
with_output_to_variable sdc_log { read_sdc $sdc_file }
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line]} {
    lappend faults "constraints: [string trim $line]"
  }
}

# Unconstrained endpoints
with_output_to_variable setup_log { check_setup -unconstrained_endpoints -verbose }
if {[regexp {There are ([0-9]+) unconstrained endpoints} $setup_log -> count]} {
  lappend faults "$count unconstrained endpoints:[string map {"\n" " "} $setup_log]"
}

# Macros inside the core, on the placement grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_pitch [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_pitch != 0} {
    lappend faults "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Standard cells legal
if {[catch {check_placement} message]} {
  lappend faults "placement: $message"
}

# Every supply pin on a supply net, and each supply net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend faults "supply $supply is not in one piece: $message"
  }
}

# Verdict
foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
puts "placed design: [llength $faults] faults, [llength $macros] macros"
if {[llength $faults] > 0} {
  exit 1
}
