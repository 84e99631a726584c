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
# Under the array naming below, a register that drives a module output takes the port's name, so the
# registers that the sign-off configuration's crossing entries name are listed to keep their own.
set kept_names $out/kept_names.txt
set names_file [open $kept_names w]
puts $names_file u_frame_control.u_settings_control.ready
close $names_file

set_design_rules -same_polarity
set_register_policy -also $kept_names keep
set_keep_registers

# Bits of unpacked arrays are counted from 0 in each element, as the sign-off's RTL reader counts
# them. The default keeps the declared range (rotation_carry_q[0][3] for the lowest bit of
# [N-1:3]), and the RTL check then pairs each such bit with another one.
read_rtl -arrays bits -top correlator {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# The balanced goal left ripple adders on the 32-bit frame counter and on the accumulator's sum
# (-1.77 and -0.50 ns by ideal clocks), which the layout's repairs met in one run and missed by
# 0.49 ns in the next (run r10). The speed goal builds them as fast adders for 0.6% more cell area.
synthesize -goal speed -stages $out/stages

report_results
report_checks -path_count 10 -format end
report_wns
report_tns
stat
report_design_area
write_netlist $out/correlator.v
