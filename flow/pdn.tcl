# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, macro connections

source [file join [file dirname [info script]] libraries.tcl]
read_stage 2_scan_swap

set block [ord::get_db_block]

# Supplies
# The macro's periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standing macro
# After R90 its Metal4 supply columns run east-west, parallel to Metal5, so it
# is fed only where a Metal5 strap lies over a column of the same net. Collect
# the columns as y ranges in place.
set standing {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R90"} { lappend standing $inst }
}
if {[llength $standing] != 1} { error "expected one standing macro, found [llength $standing]" }
set standing_y [ord::dbu_to_microns [lindex [$standing getLocation] 1]]
set columns {}
foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    foreach mpin [[[$standing getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            dict lappend columns $net [list [expr {$standing_y + [ord::dbu_to_microns [$box xMin]]}] [expr {$standing_y + [ord::dbu_to_microns [$box xMax]]}]]
        }
    }
}

proc overlap {low high ranges} {
    set best 0.0
    foreach range $ranges {
        set shared [expr {min($high, [lindex $range 1]) - max($low, [lindex $range 0])}]
        if {$shared > $best} { set best $shared }
    }
    return $best
}

# Metal5 straps
# A Metal1 rail next to a Metal5 strap gets no stacked via to TopMetal1, so each
# strap lies right over a rail of its own net and feeds it through Metal1 to
# Metal5 vias: VDD on an odd row edge, VSS on the next one. Of the twelve phases
# that keep this, take the one whose straps land best on the standing macro's
# columns (a strap counts if it shares 1 um with a column of its net).
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set strap_width 2.4
set strap_rows 24
set strap_pitch [expr {$strap_rows * $row_height}]
set best_score -1
for {set row 1} {$row < $strap_rows} {incr row 2} {
    set hits {VDD 0 VSS 0}
    for {set y [expr {$core_y + $row * $row_height}]} {$y < $core_top} {set y [expr {$y + $strap_pitch}]} {
        foreach net {VDD VSS} center [list $y [expr {$y + $row_height}]] {
            if {[overlap [expr {$center - $strap_width / 2}] [expr {$center + $strap_width / 2}] [dict get $columns $net]] >= 1.0} {
                dict incr hits $net
            }
        }
    }
    set score [expr {min([dict get $hits VDD], [dict get $hits VSS])}]
    if {$score > $best_score} {
        set best_score $score
        set strap_row $row
    }
}
if {$best_score < 2} { error "Metal5 straps reach the standing macro's columns only $best_score times a net" }
set strap_offset [expr {$strap_row * $row_height - $strap_width / 2}]
puts [format "Metal5 straps: pitch %.2f um from row %d, %d joints a net on the standing macro" $strap_pitch $strap_row $best_score]

# Core grid
# The block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps,
# so TopMetal1 carries the pins and TopMetal2 stays free.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 Metal5}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macros
# Every macro meets the Metal5 straps with its Metal4 columns: across them when
# upright, along them when standing.
define_pdn_grid -name macros -macro -cells $sram -voltage_domains CORE
add_pdn_connect -grid macros -layers {Metal4 Metal5}
pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
