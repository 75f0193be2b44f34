# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] libraries.tcl]
read_stage 4_place

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set core_chains 16
set ring_chain 16

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] { return $bterm }
    return ""
}

# Clock domain of a register: follow its clock net back through buffers,
# inverters and clock gates to the clock port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        if {[string match "*dbBTerm*" $driver]} { return [$driver getName] }
        set cell [$driver getInst]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock_input [$cell findITerm CLK]
        if {$clock_input ne "NULL"} {
            set net [$clock_input getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            break
        }
    }
    error "no clock port found for [$inst getName]"
}

# Registers by clock domain
set registers {}
set domain {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} continue
    set port [clock_port $inst]
    if {$port ni {clk ring_clk}} { error "[$inst getName] is clocked from $port" }
    dict set domain $inst $port
    lappend registers $inst
}

# Scan enable, on every register
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
foreach inst $registers { [$inst findITerm SCE] connect $scan_enable }

# Shift pairs
# Where a register's output feeds only the data input of another register of
# its clock, the two stay next to each other in the chain, in that order. This
# keeps each synchronizer's first stage followed by its second stage, so that no
# chain ends on a first stage and a first stage drives nothing but its second.
set next {}
set previous {}
foreach inst $registers {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {[$load getMTerm] ne [$scan_master findMTerm D] || [dict get $domain $follower] ne [dict get $domain $inst]} continue
    if {[dict exists $previous $follower]} continue
    dict set next $inst $follower
    dict set previous $follower $inst
}

# Units: strings of registers that move as one, found from their heads. A ring
# of pure shift registers has no head and is cut anywhere.
set units {}
set placed {}
foreach inst [concat [lmap inst $registers { expr {[dict exists $previous $inst] ? [continue] : $inst} }] $registers] {
    if {[dict exists $placed $inst]} continue
    set unit {}
    for {set member $inst} {$member ne "" && ![dict exists $placed $member]} {set member [expr {[dict exists $next $member] ? [dict get $next $member] : ""}]} {
        lappend unit $member
        dict set placed $member 1
    }
    lassign [$inst getLocation] x y
    lappend units [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [dict get $domain $inst] $unit]
}

# Split a list of units into parts of nearly equal register counts
proc split_units {units parts} {
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 3]] }
    set result {}
    set current {}
    set count 0
    set part 1
    foreach unit $units {
        lappend current $unit
        incr count [llength [lindex $unit 3]]
        if {$part < $parts && $count >= $part * $total / double($parts)} {
            lappend result $current
            set current {}
            incr part
        }
    }
    lappend result $current
    return $result
}

# Order by location: rows of 40 um, walked east and west in turn
proc snake {units} {
    set keyed [lmap unit $units {
        set band [expr {int([lindex $unit 1] / 40.0)}]
        list $band [expr {$band % 2 ? -[lindex $unit 0] : [lindex $unit 0]}] $unit
    }]
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Chains
# The core registers are cut into four columns of equal count by x, and each
# column into four parts by y, giving 16 chains on clk. The ring_clk registers
# form chain 16 alone.
set core_units [lsearch -all -inline -index 2 $units clk]
set ring_units [lsearch -all -inline -index 2 $units ring_clk]
set chains {}
foreach column [split_units [lsort -real -index 0 $core_units] 4] {
    foreach part [split_units [lsort -real -index 1 $column] 4] {
        lappend chains [snake $part]
    }
}
lappend chains [snake $ring_units]
if {[llength $chains] != $core_chains + 1} { error "built [llength $chains] chains" }

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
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

# Stitch
# Each scan_out port is tied low in the RTL. Its tie cell goes, and the port
# takes the output of the chain's last register.
file mkdir $flow_dir
set record [open $flow_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set source [port_net "scan_in\[$index\]"]
    set length 0
    foreach unit $chain {
        foreach inst [lindex $unit 3] {
            set scan_data [$inst findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $source
            set source [output_net $inst]
            puts $record "$index [dict get $domain $inst] [$inst getName]"
            incr length
        }
    }

    set out_port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
        $out_port disconnect
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            if {[string match "sg13g2_tie*" [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
    }
    # The chain reaches its port through an AND with the scan enable, so that
    # scan_out stays low in functional and capture mode, as the interface
    # specification states, and shifts only while scan_en is high.
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_enable
    set out_net [odb::dbNet_create $block "scan_out_net_$index"]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net
    set pin [$out_port getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$and_master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$and_master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "Chain %2d on %-8s %5d registers" $index [expr {$index == $ring_chain ? "ring_clk" : "clk"}] $length]
    incr index
}
close $record

write_stage 5_scan_stitch
