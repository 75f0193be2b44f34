#!/usr/bin/env tclsh
# Copy of a flat netlist with some outputs of its top module turned into plain wires
# Usage: tclsh scripts/drop_ports.tcl IN.v OUT.v PORT..

lassign $argv in_file out_file
set ports [lrange $argv 2 end]
if {$out_file eq "" || [llength $ports] == 0} {
    puts stderr "usage: drop_ports.tcl IN.v OUT.v PORT.."
    exit 1
}

set in [open $in_file r]
set out [open $out_file w]
set header ""
set header_done 0
set dropped {}

while {[gets $in line] >= 0} {

    # Port list of the first module, rewritten once it is complete
    if {!$header_done && ($header ne "" || [regexp {^\s*module\s} $line])} {
        append header $line "\n"
        if {[string first ";" $line] < 0} continue
        if {![regexp {^(\s*module\s+\S+\s*)\((.*)\)\s*;\s*$} $header -> start list]} {
            puts stderr "drop_ports: can't read the port list of $in_file"
            exit 1
        }
        set kept {}
        foreach port [split $list ","] {
            set port [string trim $port]
            if {$port ni $ports} { lappend kept $port }
        }
        puts $out "$start\([join $kept ",\n    "]);"
        set header_done 1
        continue
    }

    # Declarations become wires
    if {$header_done && [regexp {^\s*output\s+(\[[^\]]+\]\s*)?(\S+)\s*;} $line -> range name]} {
        if {$name in $ports} {
            puts $out "  wire $range$name;"
            lappend dropped $name
            continue
        }
    }
    puts $out $line
}
close $in
close $out

foreach port $ports {
    if {$port ni $dropped} {
        puts stderr "drop_ports: no output $port in $in_file"
        exit 1
    }
}
puts "drop_ports: [join $dropped {, }] dropped from $out_file"
