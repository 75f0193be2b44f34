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

# Worst failing path of each endpoint family (a register bus or port bus), with
# its logic depth in cells, for the RTL owners
set families {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
    set pins [[$path_end path] pins]
    set end [get_full_name [lindex $pins 0]]
    set launch [expr {[llength $pins] - 1}]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        if {[get_property [lindex $pins $index] is_register_clock]} { set launch [expr {$index - 1}]; break }
    }
    set start [get_full_name [lindex $pins $launch]]
    set depth 0
    foreach pin [lrange $pins 1 [expr {$launch - 1}]] {
        if {[get_property $pin direction] eq "output"} { incr depth }
    }
    regsub -all {\\?\[\d+\\?\]} $end {[*]} family
    regsub {\$_[A-Z0-9_]+_} $family {} family
    if {![dict exists $families $family]} {
        dict set families $family [list [sta::time_sta_ui [$path_end slack]] $start $end $depth]
    }
}
set worst [open $report_dir/place_worst_families.rpt w]
puts $worst [format "%-9s %5s  %-60s %s" slack depth endpoint startpoint]
dict for {family entry} $families {
    lassign $entry slack start end depth
    puts $worst [format "%9.3f %5d  %-60s %s" $slack $depth $family $start]
}
close $worst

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
