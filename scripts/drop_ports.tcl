#!/usr/bin/env tclsh
# Copy of a flat netlist with some ports of its top module turned into plain wires
# Usage: tclsh scripts/drop_ports.tcl IN.v OUT.v PORT..

lassign $argv in_file out_file
set ports [lrange $argv 2 end]
if {$out_file eq "" || [llength $ports] == 0} {
    puts stderr "usage: drop_ports.tcl IN.v OUT.v PORT.."
    exit 1
}

set in [open $in_file r]
set out [open $out_file w]
set in_header 0
set header_done 0
set dropped {}

while {[gets $in line] >= 0} {

    # Port list of the first module
    if {!$header_done && [regexp {^\s*module\s} $line]} {
        set in_header 1
    }
    if {$in_header} {
        foreach port $ports {
            regsub -all "(\[(,\\s\])$port\\s*,\\s*" $line {\1} line
            regsub -all ",\\s*$port\\s*\\)" $line ")" line
            regsub -all "^\\s*$port\\s*,\\s*$" $line "" line
        }
        if {[string first ";" $line] >= 0} {
            set in_header 0
            set header_done 1
        }
        if {[string trim $line] eq ""} continue
        puts $out $line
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
