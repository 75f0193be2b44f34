# Kit views and wire values, read by every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

set_thread_count $::env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Slow corner only until the tree is built
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib

proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# Cells that placement and repair may not take
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_sighold}
