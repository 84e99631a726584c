# Abstract of the final layout for the chip's floorplan and routing
source [file dirname [info script]]/common.tcl

read_libraries
read_db $results_dir/$::env(VIEWS_STAGE).odb

# Each layer that the block uses is closed over the whole die, and TopMetal2 stays free for the
# chip. The pins and the TopMetal1 supply straps are kept as shapes.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN).lef
