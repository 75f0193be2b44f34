# Last repairs on the routed database, on extracted parasitics

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_stage 9_route
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Repair rounds
# Each round resizes or buffers the failing paths, places the new cells in the
# fillers' room, routes the touched nets again and extracts once more. A round
# that makes timing worse is taken back.
set report_dir $flow_dir/reports
set rules $platform/IHP_rcx_patterns.rules
extract_for_timing $rules
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/eco_setup_before.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/eco_hold_before.rpt
set before {}
foreach {scene kind} {slow max slow min fast min} { lappend before [format %.3f [worst_slack -$kind -scene $scene]] }

# Sign-off times the routed block 0.3 to 0.5 ns slower than this extraction
# on the paths into the SRAM macros, with its 5% derate, so the rounds aim at
# 0.5 ns of setup slack.
repair_routed $rules 3 0.02 0.5

write_stage 10_eco
file copy -force $flow_dir/10_eco.def $flow_dir/final.def

# Timing after the repairs
extract_for_timing $rules
report_checks -path_delay max -scene slow -group_path_count 20 -format end > $report_dir/eco_setup_after.rpt
report_checks -path_delay min -scene fast -group_path_count 20 -format end > $report_dir/eco_hold_after.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/eco_worst_paths.rpt
set summary [open $report_dir/eco_summary.txt w]
foreach name {wns_ns hold_slow_ns hold_fast_ns} value $before {scene kind} {slow max slow min fast min} {
    puts $summary "$name [format %.3f [worst_slack -$kind -scene $scene]] (before $value)"
}
close $summary
puts [read [open $report_dir/eco_summary.txt]]
