# Failing case: chain 5 cut in the middle, its register there left with an
# open scan input

set block [ord::get_db_block]
set names {}
set channel [open $flow_dir/scan_chains.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^5 \S+ (\S+)$} $line -> name]} { lappend names $name }
}
close $channel

set inst [$block findInst [lindex $names [expr {[llength $names] / 2}]]]
if {$inst eq "NULL"} { error "no register in the middle of chain 5" }
[$inst findITerm SCD] disconnect
puts "Cut the scan input of [$inst getName], register [expr {[llength $names] / 2 + 1}] of [llength $names] on chain 5"
