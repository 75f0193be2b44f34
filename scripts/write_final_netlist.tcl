# Verilog netlist of a layout stage, for the equivalence proof

source [file join [file dirname [info script]] .. flow libraries.tcl]

set stage $::env(NETLIST_STAGE)
set netlist $::env(NETLIST_OUT)

read_db $flow_dir/$stage.odb
write_verilog $netlist
puts "Netlist of $stage written to $netlist"
