# Settings shared by the layout stages of the correlator

set design correlator
set results_dir [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/layout"}]
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$results_dir/reports"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST_FILES)] ? $::env(SYNTH_NETLIST_FILES) : "build/synth/correlator.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "flow/constraints/correlator_func.sdc"}]
file mkdir $results_dir $reports_dir

set_thread_count 4

# Kit
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set site CoreSite
set row_height 3.78
set site_width 0.48

# Memories, each with its view from the platform where it has one
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_accumulator RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_power RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_lefs {}
set sram_libs_slow {}
foreach master [list $sram_2p $sram_accumulator $sram_power] {
  set folder [expr {[file exists $platform_dir/lef/$master.lef] ? $platform_dir : $sram_dir}]
  lappend sram_lefs $folder/lef/$master.lef
  lappend sram_libs_slow $folder/lib/${master}_slow_1p08V_125C.lib
}

# Layers
# Signals stay on Metal2 to Metal5 (Metal1 only inside the cells); TopMetal1 carries the grid and
# TopMetal2 belongs to the chip.
set min_routing_layer Metal2
set max_routing_layer Metal5
set pin_layer Metal4

# Floorplan targets
set target_utilization 0.51
set macro_halo 10.0
set die_inset_x 10.08
set die_inset_y 11.34

# Scan
set scan_chain_count 8
set scan_ring_chain 7
set scan_map {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# A synchronizer's first stage (register first of every sync_cell) may sit inside a chain but
# never end one.
set scan_sync_patterns {*.first *.first$*}

# Global route capacity
# Crowded Metal2 and Metal3 slow detailed routing, so the global router leaves part of them to the
# cells' pins and the memories' pin rows.
proc set_route_adjustments {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_routing_layer-$::max_routing_layer
  set_global_routing_layer_adjustment Metal2 0.5
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::sram_lefs {
    read_lef $lef
  }
  read_liberty $::cell_lib_slow
  foreach lib $::sram_libs_slow {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_libraries
  read_db $::results_dir/$name.odb
  if {[file exists $::sdc_file]} {
    read_sdc $::sdc_file
  }
  source $::platform_dir/setRC.tcl
}

proc write_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  write_verilog $::results_dir/$name.v
}
