# Power grid of the correlator
source [file dirname [info script]]/common.tcl

read_libraries
read_db $results_dir/1_floorplan.odb

# Supplies
# The memories' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps by via stacks. The straps run over the whole core and are
# the block's supply pins; TopMetal2 stays free for the chip. Under a strap the via stack of every
# rail takes Metal3 and Metal5 tracks, which the long bank channels need for their horizontal
# buses, so the straps stand 151.2 um apart. A rail then runs at most 75 um to a strap, which drops
# well under a millivolt, and every turned macro is still crossed by at least one strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memories at R0 and MX
# Their Metal4 supply pins run north to south, so Metal5 straps cross them and meet TopMetal1.
define_pdn_grid -name memory_flat -macro -orient {R0 MX} -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_stripe -grid memory_flat -layer Metal5 -width 2.0 -pitch 30.24 -offset 8.0
add_pdn_connect -grid memory_flat -layers {Metal4 Metal5}
add_pdn_connect -grid memory_flat -layers {Metal5 TopMetal1}

# Memories at R90 and R270
# Turned, their supply pins run east to west under the TopMetal1 straps, which reach them by via
# stacks. No Metal5 strap lies over these stacks, so the stacks' landing pads meet no other net.
define_pdn_grid -name memory_turned -macro -orient {R90 R270} -cells {RM_IHPSG13_.*} -halo $macro_halo
add_pdn_connect -grid memory_turned -layers {Metal4 TopMetal1}

pdngen -failed_via_report $reports_dir/pdn_failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/pdn_$net.rpt
}

write_stage 2_pdn
