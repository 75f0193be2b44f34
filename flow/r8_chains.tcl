# Scan chains of the base's routed database, in shift order

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(R8_BASE_DB)

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_data [$scan_master findMTerm SCD]

# Scan data pins reached from a net. Repair puts buffers, delay cells and
# inverter pairs on the chain nets, so these are followed, and so is the gate
# in front of each scan_out port.
proc chain_loads {net {depth 0}} {
    set found {}
    if {$depth > 32} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[$iterm getMTerm] eq $::scan_data} {
            lappend found $inst
            continue
        }
        set repeater [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
        if {!$repeater && !([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

set record [open $flow_dir/base_chains.txt w]
set total 0
for {set index 0} {$index <= 16} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set domain [expr {$index == 16 ? "ring_clk" : "clk"}]
    set length 0
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} { error "chain $index forks after $length registers" }
        set register [lindex $loads 0]
        lassign [$register getLocation] x y
        puts $record [format "%d %s %s %.2f %.2f" $index $domain [$register getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr length
        set net [[$register findITerm Q] getNet]
    }
    puts [format "Chain %2d on %-8s %5d registers" $index $domain $length]
    incr total $length
}
close $record

# Every scan register of the base must be on a chain
set registers 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan_master} { incr registers }
}
if {$registers != $total} { error "$total of $registers scan registers traced on the chains" }
