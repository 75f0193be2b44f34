# Repair of the drop on extracted parasitics

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_stage r8_2_route
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set started [clock seconds]

# Repair rounds, with the base's margins
set report_dir $flow_dir/reports
set rules $platform/IHP_rcx_patterns.rules
extract_for_timing $rules
set before {}
foreach {scene kind} {slow max slow min fast min} { lappend before [format %.3f [worst_slack -$kind -scene $scene]] }
repair_routed $rules 3 0.02 0.5

# The routed checks again, since the rounds route once more
set markers [count_route_markers $report_dir/r8_repair_drc.rpt]
lassign [count_wiring_faults] wiring loops
set antennas [check_antennas]
if {$markers > 0 || $wiring > 0 || $antennas > 0} {
    write_db $flow_dir/r8_3_repair_failed.odb
    error "after repair: $markers router markers, $wiring wiring faults, $antennas antenna violations"
}

write_stage r8_3_repair

# Timing on the repaired wires, by the router's extraction
extract_for_timing $rules
set summary [open $report_dir/r8_repair_summary.txt w]
puts $summary "drc_markers $markers"
foreach name {wns_ns hold_slow_ns hold_fast_ns} value $before {scene kind} {slow max slow min fast min} {
    puts $summary "$name [format %.3f [worst_slack -$kind -scene $scene]] (before $value)"
}
puts $summary "wall_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [open $report_dir/r8_repair_summary.txt]]
