# Scan flop swap, after the floorplan and ahead of the grid

source [file join [file dirname [info script]] libraries.tcl]
read_stage 1_floorplan

set block [ord::get_db_block]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]

# Every register is rebuilt as its mux-D twin under the same name, with the same
# D, CLK, RESET_B and Q nets. The pin counts differ, so swapMaster can't do it.
# The scan pins are wired when the chains are stitched after placement, since
# a scan enable net with every register on it pulls them all towards its pin.

set swapped 0
set other_registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$master eq $plain_master} {
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK RESET_B Q} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        incr swapped
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        lappend other_registers "[$inst getName] ([$master getName])"
    }
}

# A register of another kind would stay off the chains
if {[llength $other_registers]} {
    error "registers without a scan twin: [join [lrange $other_registers 0 9] {, }]"
}
puts "Scan swap: $swapped registers now sg13g2_sdfrbpq_1"

write_stage 2_scan_swap
