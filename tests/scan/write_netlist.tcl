# Stitched netlist of SCAN_STAGE for the scan flush, after the SCAN_EDIT script
# if one is given

source [file join [file dirname [info script]] .. .. flow libraries.tcl]
read_db $flow_dir/$::env(SCAN_STAGE).odb
if {[info exists ::env(SCAN_EDIT)]} { source $::env(SCAN_EDIT) }

write_verilog $::env(SCAN_NETLIST)
