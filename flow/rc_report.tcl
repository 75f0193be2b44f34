# Timing of a routed stage on the parasitics of the kit's extraction rules

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
set stage $::env(RC_STAGE)
read_stage $stage
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
read_spef -corner slow $flow_dir/${stage}_slow.spef
read_spef -corner fast $flow_dir/${stage}_fast.spef

set report_dir $flow_dir/reports
file mkdir $report_dir
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/rc_setup_paths.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report_dir/rc_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/rc_electrical.rpt

set summary [open $report_dir/rc_report.txt w]
puts $summary "stage $stage"
foreach {name scene kind} {wns_ns slow max hold_slow_ns slow min hold_fast_ns fast min} {
    puts $summary "$name [format %.3f [worst_slack -$kind -scene $scene]]"
}
puts $summary "tns_ns [format %.3f [total_negative_slack -max -scene slow]]"
puts $summary "slew_violations [sta::max_slew_violation_count]"
puts $summary "capacitance_violations [sta::max_capacitance_violation_count]"
puts $summary "fanout_violations [sta::max_fanout_violation_count]"
close $summary
