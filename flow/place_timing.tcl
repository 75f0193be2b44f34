# Slow-corner timing of the placed design, before the clock tree

source [file join [file dirname [info script]] libraries.tcl]
read_stage 6_detail_place

set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

set report_dir $flow_dir/reports
file mkdir $report_dir

# Ideal clocks with the SDC's uncertainty and 5% derates, scan flops and clock
# gates in place
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
}
set summary [open $report_dir/place_summary.txt w]
foreach {name value} [list wns_ns [format %.3f [sta::time_sta_ui $setup_slack]] tns_ns [format %.3f [sta::time_sta_ui $setup_tns]] hold_ns [format %.3f [sta::time_sta_ui $hold_slack]] cell_area_um2 [format %.0f $cell_area] cells $cells] {
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary
