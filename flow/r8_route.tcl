# Detailed route of the drop's changed nets, fillers and the routed checks

source [file join [file dirname [info script]] libraries.tcl]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_stage r8_1_update
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides $flow_dir/r8_1_update.guide
set started [clock seconds]

# Nets that the update opened, which the router wires anew
set opened 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr opened }
}

# Detailed route
# The base's wires that still serve are kept, and only the nets that the
# update opened are routed. Fillers come back once the wires are in, since
# the router may still want room for diodes.
set report_dir $flow_dir/reports
set time_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 7200}]
detailed_route \
    -output_drc $report_dir/r8_route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    {*}[route_limit_options $time_limit] \
    -verbose 1

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Routed checks, as for the base
set markers [count_route_markers $report_dir/r8_route_drc_final.rpt]
lassign [count_wiring_faults] wiring loops
set antennas [check_antennas]
estimate_parasitics -global_routing
set summary [open $report_dir/r8_route_summary.txt w]
puts $summary "drc_markers $markers"
puts $summary "wiring_faults $wiring"
puts $summary "wiring_loops $loops"
puts $summary "antenna_violations $antennas"
puts $summary "nets_routed $opened"
puts $summary "wall_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [open $report_dir/r8_route_summary.txt]]

if {$markers > 0 || $wiring > 0 || $antennas > 0} {
    write_db $flow_dir/r8_2_route_failed.odb
    error "routed checks: $markers router markers, $wiring wiring faults, $antennas antenna violations"
}
write_stage r8_2_route
