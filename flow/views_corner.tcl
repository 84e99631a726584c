# Parasitics and timing view of the final layout at one corner
source [file dirname [info script]]/common.tcl

set corner $::env(VIEWS_CORNER)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set name [dict get $corner_names $corner]
set stem $::env(VIEWS_DIR)/$::env(VIEWS_DESIGN)_$name

# One corner per session: with two loaded, the fast view can take the slow corner's clock-to-output
# and hide hold misses at the chip.
read_libraries [list $corner]
read_db $results_dir/$::env(VIEWS_STAGE).odb

# Parasitics
# The kit's rules hold one extraction model, so both corners carry the same wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stem.spef
read_spef -corner $corner $stem.spef

# Functional mode without input drivers
# The view's input arcs must not contain the block's assumed driver, or the chip counts it twice.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_timing_model -scene $corner -library_name $::env(VIEWS_DESIGN)_$name \
  -cell_name $::env(VIEWS_DESIGN) $stem.lib
