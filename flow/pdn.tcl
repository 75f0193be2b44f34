# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the macros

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

# Macros by orientation
set upright {}
set standing {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] eq "R90"} { lappend standing $inst } else { lappend upright $inst }
}
if {[llength $standing] != 1} { error "expected one standing macro, found [llength $standing]" }

# TopMetal1 straps
# The standing macro's Metal4 supply columns run east-west, so TopMetal1 meets
# them directly. Its periphery supply (VDD!) lies on columns only 38.8 um long,
# so the straps are shifted until a VDD strap lies inside that band.
set strap_width 3.0
set strap_pitch 50.0
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set periphery {}
foreach mpin [[[$standing getMaster] findMTerm VDD!] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set length [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
        if {$length < 100.0} { lappend periphery [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
set transform [$standing getTransform]
set band_low 1e9
set band_high -1e9
foreach rect $periphery {
    set box [odb::Rect {*}$rect]
    $transform apply $box
    set band_low [expr {min($band_low, [ord::dbu_to_microns [$box xMin]])}]
    set band_high [expr {max($band_high, [ord::dbu_to_microns [$box xMax]])}]
}
set band_middle [expr {($band_low + $band_high) / 2}]
set strap_offset [expr {fmod($band_middle - $strap_width / 2 - $core_x, $strap_pitch)}]
if {$strap_offset < 0} { set strap_offset [expr {$strap_offset + $strap_pitch}] }
set strap_offset [expr {round($strap_offset * 100) / 100.0}]
puts [format "TopMetal1 straps: pitch %.1f um, VDD at %.2f um from the core edge, standing macro periphery %.1f to %.1f um" $strap_pitch $strap_offset $band_low $band_high]

# Core grid
# The block is fed where the chip's TopMetal2 straps cross its TopMetal1 straps,
# so TopMetal1 carries the pins and TopMetal2 stays free. The rails meet
# TopMetal1 through stacked vias only under the straps, which leaves Metal2 to
# Metal5 open between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Upright macros
# Their Metal4 columns run north-south, so Metal5 straps cross them at a pitch
# that puts a VDD strap inside the 38.8 um periphery band, and TopMetal1 meets
# the Metal5 straps.
define_pdn_grid -name upright -macro -instances [lmap inst $upright { $inst getName }] -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid upright -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid upright -layers {Metal4 Metal5}
add_pdn_connect -grid upright -layers {Metal5 TopMetal1}

# Standing macro
define_pdn_grid -name standing -macro -instances [$standing getName] -voltage_domains CORE
add_pdn_connect -grid standing -layers {Metal4 TopMetal1}

pdngen -failed_via_report $flow_dir/pdn_failed_vias.rpt

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 3_pdn
