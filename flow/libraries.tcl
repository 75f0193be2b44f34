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
    layout_settings
    read_sdc $::env(SDC)
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

# The layout tool's own settings and commands, if it has any. Without them
# the stages keep to plain OpenROAD, and the routed checks cannot run.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc layout_settings {} {}
    proc clock_tree_options {max_skew} { return {} }
    proc route_limit_options {seconds} { return {} }
    proc count_route_markers {report} { error "no router check without the layout tool's hooks" }
    proc count_wiring_faults {} { error "no wiring check without the layout tool's hooks" }
    proc repair_routed {rules rounds hold_margin {setup_margin 0.0}} { error "no routed repair without the layout tool's hooks" }
    proc extract_for_timing {rules} { extract_parasitics -ext_model_file $rules }
}

# Cells that placement and repair may not take
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dll* sg13g2_dlh* sg13g2_lgcp_1 sg13g2_sighold}
