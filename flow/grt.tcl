# Global route on the built tree, with the congestion report and timing on the routes

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_stage 7_cts
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl

# Layers and capacity
# Metal1 carries the cells' pins and rails, so signals route from Metal2 up to
# Metal5, and TopMetal1 and TopMetal2 stay free. The global router gets every
# track. With the platform's 5% held back, a dozen gcells under the TopMetal1
# via stacks stayed one track over on Metal4, which the detailed router then
# routed without a single violation.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.0

set report_dir $flow_dir/reports
file mkdir $report_dir
global_route -allow_congestion

# Repair on the routes
# Wires that placement estimated straight can come out longer on their
# routes, and a small driver then breaks the slew limit by far. Slew,
# capacitance, setup and hold are repaired on the routed parasitics, the new
# cells legalized and the design routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

utl::teeStringBegin
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose -allow_congestion
set route_log [utl::teeStringEnd]

# Overflow from the router's final table, whose last column is the total
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_log -> overflow]} {
    error "no total overflow in the global route's congestion table"
}
puts "global route overflow $overflow"

# Timing on the global routes
estimate_parasitics -global_routing
report_clock_latency -scene slow -digits 3 > $report_dir/grt_latency.rpt
report_clock_skew -scene slow -digits 3 > $report_dir/grt_skew.rpt
report_checks -path_delay max -scene slow -group_path_count 10 -format end > $report_dir/grt_setup_ends.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end > $report_dir/grt_hold_ends.rpt
report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/grt_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.rpt

set summary [open $report_dir/grt_summary.txt w]
puts $summary "overflow $overflow"
foreach {name scene kind} {wns_ns slow max hold_slow_ns slow min hold_fast_ns fast min} {
    set value [format %.3f [worst_slack -$kind -scene $scene]]
    puts $summary "$name $value"
    puts "$name $value"
}
close $summary

# A die that overflows is kept for viewing under another name, so that the
# detailed route never starts from it.
if {$overflow > 0} {
    write_db $flow_dir/8_grt_overflow.odb
    write_def $flow_dir/8_grt_overflow.def
    puts "GLOBAL ROUTE FAIL: overflow $overflow"
    exit 1
}
write_stage 8_grt
write_guides $flow_dir/8_grt.guide
