# Fill cells and final database of the correlator
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_stage 6_route {slow fast}
set_propagated_clock [all_clocks]

# Fill
# The decap cells went in before detailed routing, so what is left gets plain fill.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

check_antennas -report_file $reports_dir/final_antenna.rpt
write_stage 7_final
