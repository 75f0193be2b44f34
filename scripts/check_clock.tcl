# Core clock insertion delay and skew at the slow corner
# Run in the layout tool with FLOW_DIR and SDC set. CLOCK_STAGE names the
# database (10_eco by default), and CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW may
# tighten the limits, which the failing case uses.

source [file join [file dirname [info script]] .. flow libraries.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_eco"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION)] ? $::env(CLOCK_MAX_INSERTION) : 3.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW)] ? $::env(CLOCK_MAX_SKEW) : 0.6}]

set ::clock_tree_built 1
read_stage $stage
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Extracted wires once the clock is routed, placement estimates before
if {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"} {
    extract_for_timing $platform/IHP_rcx_patterns.rules
    puts "parasitics: extracted from the routed $stage"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimates of $stage"
}

# Sinks are the clock pins of registers and macros. Clock gates are nodes of
# the tree, and the registers behind them count instead. Each sink's arrival
# is taken midway between its early and late arrival, which with the SDC's
# symmetric derates is the nominal slow-corner delay.
set arrivals {}
set macro_count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength $cell] != 1} { error "no instance for clock pin [get_full_name $pin]" }
    if {[get_property $cell is_clock_gate]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} { incr macro_count }
}
if {[dict size $arrivals] == 0} { error "no sinks found on clk" }
set sink_count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} { incr sink_count }
}
if {$sink_count != [dict size $arrivals]} {
    error "[expr {$sink_count - [dict size $arrivals]}] sinks of clk take no rising edge and were not read"
}
if {$macro_count == 0} { error "no macro clock pins found on clk" }

set sorted [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $sorted 0 1] first_pin first_time
lassign [lrange $sorted end-1 end] last_pin last_time
set skew [expr {$last_time - $first_time}]

puts [format "clk sinks %d, of which %d macro clock pins" [dict size $arrivals] $macro_count]
puts [format "earliest %.3f ns at %s" $first_time $first_pin]
puts [format "latest   %.3f ns at %s" $last_time $last_pin]

# The ring clock has no limit of its own and is printed for the record
set ring_times [lmap pin [all_registers -rise_clock ring_clk -edge_triggered -clock_pins] {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}]
if {[llength $ring_times]} {
    set ring_times [lsort -real $ring_times]
    puts [format "ring_clk sinks %d, insertion %.3f ns, skew %.3f ns" [llength $ring_times] [lindex $ring_times end] [expr {[lindex $ring_times end] - [lindex $ring_times 0]}]]
}

set failures 0
foreach {item value limit} [list insertion $last_time $max_insertion skew $skew $max_skew] {
    set ok [expr {$value <= $limit}]
    puts [format "%s clock %s: %.3f ns, limit %.3f ns" [expr {$ok ? "PASS" : "FAIL"}] $item $value $limit]
    if {!$ok} { incr failures }
}
puts [expr {$failures ? "CHECK CLOCK FAIL ($failures)" : "CHECK CLOCK PASS"}]
exit [expr {$failures ? 1 : 0}]
