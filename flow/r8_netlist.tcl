# Drop's netlist with the base's scan structure, for the layout to take on

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(KEPT_NETLIST)
link_design lazarette_jd

set block [ord::get_db_block]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

# Scan swap
# As in the base flow, every register becomes its mux-D twin under its own
# name, since swapMaster can't change the pin count.
set registers {}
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
        dict set registers $name $inst
    } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne "sg13g2_slgcp_1"} {
        error "register without a scan twin: [$inst getName] ([$master getName])"
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach inst [dict values $registers] { [$inst findITerm SCE] connect $scan_enable }

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Chains in the base's order
# Registers that the drop removed drop out of their chain. New registers are
# left off the chains here and stitched by location once they are placed.
set chains {}
set channel [open $flow_dir/base_chains.txt]
while {[gets $channel line] >= 0} {
    lassign [split $line] index domain name
    dict lappend chains $index $name
}
close $channel

set removed 0
dict for {index names} $chains {
    set source [port_net "scan_in\[$index\]"]
    foreach name $names {
        if {![dict exists $registers $name]} { incr removed; continue }
        set inst [dict get $registers $name]
        [$inst findITerm SCD] connect $source
        set source [output_net $inst]
        dict unset registers $name
    }

    # The base holds each scan_out port low outside shift with an AND gate
    # in place of the netlist's tie cell.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        foreach iterm [$tie_net getITerms] {
            if {[string match "sg13g2_tie*" [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
        }
        if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_enable
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net
}

set new_list [open $flow_dir/new_registers.txt w]
foreach name [lsort [dict keys $registers]] { puts $new_list $name }
close $new_list
puts "Scan: [dict size $registers] new registers to stitch after placement, $removed base registers removed"

write_verilog $::env(TARGET_NETLIST)
