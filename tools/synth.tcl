# Synthesis of the correlator at the slow corner
set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count 8

# Libraries, cells first and macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Cells kept out of mapping
# Scan flip-flops come in after the floorplan, and delay cells are left to hold repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair by name with the RTL for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top correlator {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results
report_checks -path_count 10 -format end
report_wns
report_tns
stat
report_design_area
write_netlist $out/correlator.v
