# Moves smp_data[0] from the west edge to the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {smp_data[0]} -layer Metal3 -location [list [ord::dbu_to_microns [$die xMax]] 1000.0] -force_to_die_boundary
