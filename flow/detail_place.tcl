# Port buffers, electrical and setup repair, legal placement

source [file join [file dirname [info script]] libraries.tcl]
read_stage 5_scan_stitch

set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# Every switching port gets a buffer of its own beside the pin
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, scan enable included. The margins leave room
# for routes that come out longer than the placement estimate: the long nets
# of the lane bands otherwise end a few percent over the slow-corner limits.
repair_design -slew_margin 10 -cap_margin 10

detailed_placement

# Setup repair at the slow corner; hold waits for the clock tree
estimate_parasitics -placement
repair_timing -setup -max_passes 10
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 6_detail_place
write_verilog $flow_dir/6_detail_place.v
