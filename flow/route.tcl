# Fillers, detailed route and the routed checks

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_stage 8_grt
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $flow_dir/8_grt.guide

# Fillers
# Plain fillers only: the kit's decoupling cells break Metal1 spacing next to
# some neighbours. They go in before routing so that the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Detailed route
# The time limit keeps a route that does not converge from holding up the
# run; what is left is counted below and fails the stage's check.
set report_dir $flow_dir/reports
file mkdir $report_dir
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 7200}]
detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    {*}[route_limit_options $time_limit] \
    -verbose 1

# Routed checks
# Rings of wire on one net are counted apart: they join nothing new and break
# no rule, so they do not stop the stage.
set markers [count_route_markers $report_dir/route_drc_final.rpt]
lassign [count_wiring_faults] wiring loops
set antennas [check_antennas]
estimate_parasitics -global_routing
set summary [open $report_dir/route_summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "wiring_loops $loops"
puts $summary "antenna_violations $antennas"
foreach {name scene kind} {wns_ns slow max hold_slow_ns slow min hold_fast_ns fast min} {
    puts $summary "$name [format %.3f [worst_slack -$kind -scene $scene]]"
}
close $summary
puts [read [open $report_dir/route_summary.txt]]

# A route with markers, open wiring or antenna violations goes no further: it
# is kept under another name for viewing, so that no later stage starts from it.
if {$markers > 0 || $wiring > 0 || $antennas > 0} {
    write_db $flow_dir/9_route_failed.odb
    error "routed checks: $markers router markers, $wiring wiring faults, $antennas antenna violations"
}
write_stage 9_route
