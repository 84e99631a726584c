# Clock trees, electrical repair and global route of revision B
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/doppler_clock.tcl

read_stage 3_place {slow fast}
set_route_adjustments
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}

# Shared tie cells
# Synthesis ties every constant input to one tie-high and one tie-low cell. The tree builder gives
# memory pins a tie cell each, so revision B's trees started with 3,842 tie cells, 27,900 um2 or
# 2.1% of the free area (run r22), which took its final utilization over the bound of 62%. Here
# each tie cell serves the loads of one tile, up to a group size, and its net is kept whole
# (set_dont_touch). With 16 loads in 40 um tiles there were 1,069 tie cells (trial r25), which
# served 8 loads on average, since a tile holds few memory pins. With the spares the final layout
# was 0.6 points over the bound (run r30), and 32 loads in 80 um tiles need 464 tie cells, 4,400
# um2 less (trial r31).
proc share_tie_cells {group_size tile} {
  set block [ord::get_db_block]
  set tile_dbu [expr {round($tile * [$block getDbUnitsPerMicron])}]
  set ties 0
  set loads 0
  foreach tie_inst [$block getInsts] {
    set master [$tie_inst getMaster]
    if {[$master getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      continue
    }
    set out [$tie_inst findITerm [expr {[$master getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [$net isDoNotTouch]} {
      continue
    }
    set tiles [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $tie_inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend tiles "[expr {$x / $tile_dbu}] [expr {$y / $tile_dbu}]" [list $x $y $iterm]
    }
    dict for {tile_key pins} $tiles {
      set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
      for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
        set group [lrange $pins $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach pin $group {
          incr sum_x [lindex $pin 0]
          incr sum_y [lindex $pin 1]
        }
        set tie [odb::dbInst_create $block $master tie_shared_$ties]
        set tie_net [odb::dbNet_create $block tie_shared_net_$ties]
        [$tie findITerm [[$out getMTerm] getName]] connect $tie_net
        foreach pin $group {
          set iterm [lindex $pin 2]
          $iterm disconnect
          $iterm connect $tie_net
          incr loads
        }
        $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $tie setPlacementStatus PLACED
        set_dont_touch [get_nets tie_shared_net_$ties]
        incr ties
      }
    }
    if {[llength [$net getITerms]] <= 1} {
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $net
    }
  }
  puts "ties: $ties tie cells serve $loads loads"
}
share_tie_cells 32 80.0
detailed_placement

# Clock trees before and after the electrical repair
# The revision's cells fill 0.81 of the free rows. Built after the repair, as in the base, the tree
# found the rows full and moved 153 registers up to 580 um from the leaf buffers that it had placed
# for them (run r16). The repair itself moves registers towards the memory pins that they drive
# (133 in run r17). So a first tree holds room while the repair runs, and the tree is then built
# again where the registers stand, in the first tree's room: it moved no register in trials.
build_clock_trees

set ::clock_tree_built 1
read_sdc $sdc_file
free_scan_controls
set_propagated_clock [all_clocks]

# Electrical repair: a buffer at every port, buffer trees for the resets and scan_en, slew,
# capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

build_clock_trees
insert_clock_offsets tree
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $reports_dir/cts_skew.rpt
report_clock_latency -digits 3 >> $reports_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/repaired_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports_dir/repaired_timing.rpt
report_corner_slack $reports_dir/repaired_slack.rpt

# Overflow is reported, not fatal, so that the map shows where the channels are short.
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/congestion.rpt
write_guides $results_dir/4_groute.guide

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
  > $reports_dir/groute_timing.rpt
report_corner_slack $reports_dir/groute_slack.rpt

write_stage 4_groute
