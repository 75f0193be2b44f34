# Drop's final database, DEF and netlist, from the last repair round

source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/$::env(RC_STAGE).odb
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
