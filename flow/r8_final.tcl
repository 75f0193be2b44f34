# Drop's final database, DEF and netlist, from the last repair round

source [file join [file dirname [info script]] libraries.tcl]

read_db $flow_dir/$::env(RC_STAGE).odb

# A Verilog reader takes no cell and net of one name
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] { dict set nets [$net getName] 1 }
set clashes {}
foreach inst [$block getInsts] { if {[dict exists $nets [$inst getName]]} { lappend clashes [$inst getName] } }
if {[llength $clashes]} { error "[llength $clashes] cells have a net's name, such as [lindex $clashes 0]" }

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v
