# Clock tree cells and clock power at the typical corner
# Run in the layout tool with FLOW_DIR and SDC set. CLOCK_STAGE names the
# database (10_eco by default).

source [file join [file dirname [info script]] .. flow libraries.tcl]

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "10_eco"}]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
set ::clock_tree_built 1
read_stage $stage
define_scene typ -liberty [list sg13g2_stdcell_typ_1p20V_25C ${sram}_typ_1p20V_25C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    extract_for_timing $platform/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Cells of the clock network
# A cell belongs to the tree when its output drives a clock net, which the
# tree builder and the trunk stage mark as such. Clock gates are counted apart.
set counts {}
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set kind ""
    if {[string match sg13g2_buf_* $master]} { set kind buffer }
    if {[string match sg13g2_inv_* $master]} { set kind inverter }
    if {[string match sg13g2_*lgcp_* $master]} { set kind gate }
    if {$kind eq ""} continue
    set drives_clock 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set drives_clock 1 }
    }
    if {!$drives_clock} continue
    dict incr counts "$kind $master"
    lappend clock_cells [$inst getName]
}
if {[llength $clock_cells] == 0} { error "no cell drives a clock net in $stage" }

# Power
# Activity is the timer's default: clocks toggle every cycle, and the data
# behind the clock gates' enables at its default rate.
utl::teeStringBegin
report_power -scene typ -digits 4
set power_text [utl::teeStringEnd]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
    error "no clock group in the power report"
}

set report_dir $flow_dir/reports
file mkdir $report_dir
set report [open $report_dir/clock_power_$stage.rpt w]
puts $report "Clock network of $stage, typical corner (1.20 V, 25 C)"
dict for {name count} [lsort -stride 2 $counts] {
    puts $report [format "%-32s %6d" $name $count]
}
set buffers 0
dict for {name count} $counts {
    if {[string match "buffer *" $name] || [string match "inverter *" $name]} { incr buffers $count }
}
puts $report [format "%-32s %6d" "clock buffers and inverters" $buffers]
puts $report [format "clock group power (W): internal %s switching %s leakage %s total %s" $internal $switching $leakage $total]
close $report
puts [read [open $report_dir/clock_power_$stage.rpt]]
