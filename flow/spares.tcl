# Spare cells at the sites of the floorplan's settings, the same in both revisions
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc spare_row {x0 x1 y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

set group_width 0
foreach master_name $spare_cells {
  incr group_width [[$db findMaster $master_name] getWidth]
}

# Each input pin is tied low by the tie cell nearest to it in the group's row. The flip-flops'
# RESET_B is tied low too, so that they hold 0 from power-up and no spare output is unknown.
set spare_count 0
foreach {group x y} $spare_sites {
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set row [spare_row [expr {$x_dbu - $group_width / 2}] [expr {$x_dbu + $group_width / 2}] $y_dbu]
  if {$row eq ""} {
    error "spares: no row holds group $group ($group_width dbu wide) at $x $y um"
  }
  set row_x [[$row getBBox] xMin]
  set pitch [$row getSpacing]
  set cell_x [expr {$row_x + (($x_dbu - $group_width / 2 - $row_x) / $pitch) * $pitch}]
  set cell_y [[$row getBBox] yMin]

  set members {}
  set ties {}
  set index 0
  foreach master_name $spare_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${group}_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    if {[string match sg13g2_tie* $master_name]} {
      set net [odb::dbNet_create $block spare_${group}_tie_$index]
      [$inst findITerm L_LO] connect $net
      lappend ties [list $cell_x $net]
    } else {
      lappend members [list $cell_x $inst]
    }
    incr cell_x [$master getWidth]
    incr index
    incr spare_count
  }

  foreach member $members {
    lassign $member member_x inst
    set tie [lindex [lsort -integer -index 0 [lmap tie $ties {
      list [expr {abs([lindex $tie 0] - $member_x)}] [lindex $tie 1]
    }]] 0 1]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
  }
}
# Nothing in the flow may resize, move or remove a spare or retie its inputs.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "spares: $spare_count cells in [expr {[llength $spare_sites] / 3}] groups"
