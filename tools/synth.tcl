# gatesyn script for lazarette_jd
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# Slow corner, macro view last because the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Wires of the process in place of the library's wire load model
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Cell choice
# Registers map only to sg13g2_dfrbpq_1 so that the scan swap after the
# floorplan has exactly one mux-D twin (sg13g2_sdfrbpq_1) to take.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Register policy
# Keep every register of the RTL under its own name, also constant and equal
# ones, so that register-level checks can pair the netlist with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells carry the path of their module instance, so that the layout can find
# each unit by name, while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Aim
# Under the given clock the estimate takes the layout's figures before the
# tree and repair, finds the clock out of reach and relaxes all of it
# (FLOW-042), so every datapath comes out as a ripple chain. A free period
# with the figures after repair, at least 7.4 ns, keeps 5% of the 7.8125 ns
# clock for what the layout loses.
set_free_period -least 7.4

# Design
read_rtl -top lazarette_jd {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages -tradeoff 3
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 3

file mkdir $out_dir
write_netlist -flat -paths $out_dir/lazarette_jd.v
