# Floorplan: outline, macro rows, pins

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design lazarette_jd
layout_settings
read_sdc $::env(SDC)

# Kit units
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set macro_master [[ord::get_db] findMaster $sram]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# Unit areas from the netlist
# Cell names begin with their module instance's path (see the synthesis notes),
# so each unit's area is summed by name.
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set plain_flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_growth [expr {[ord::dbu_to_microns [expr {[$scan_flop getWidth] - [$plain_flop getWidth]}]] * $row_height}]
set areas {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_lane_array[./](?:g_lane\\?\[(\d+)\\?\]|u_lane_(\d+))[./]} $name -> generated plain]} {
        set unit lane_[expr {$generated ne "" ? $generated : $plain}]
    } elseif {[regexp {^(u_pivot_unit|u_detect_sequencer|u_lane_array|u_correlation_builder|u_bias_removal|u_llr_demapper)[./]} $name -> unit]} {
    } else {
        set unit other
    }
    set area [cell_area $inst]
    if {[$inst getMaster] eq $plain_flop} { set area [expr {$area + $scan_growth}] }
    dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
}
proc area_of {args} {
    set total 0.0
    foreach unit $args { if {[dict exists $::areas $unit]} { set total [expr {$total + [dict get $::areas $unit]}] } }
    return $total
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
set lane_area 0.0
dict for {unit area} $areas { if {[string match lane_* $unit] && $area > $lane_area} { set lane_area $area } }

# Outline
# The core is sized so that the routed standard-cell area fills 58% of the area
# outside the macros, at 1.3:1 east-west. Scan flops are counted at their own
# size above, and the tree, repair and fillers' neighbours add 13%, the growth
# from synthesis to the first routed database (3.20 to 3.61 mm2).
set growth 1.13
set target_utilization 0.58
set aspect 1.3
set halo 5.04
set macro_count 13
set macro_area [expr {$macro_count * $macro_width * $macro_height}]
set core_area [expr {$growth * $total_area / $target_utilization + $macro_area}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$aspect * $core_height}]
puts [format "Outline for this netlist: %.1f x %.1f um" $core_width $core_height]

# The frozen outline replaces the figures above from RTL freeze on
set frozen_outline {3137.76 2415.42}
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline core_width core_height
    puts [format "Frozen outline: %.1f x %.1f um" $core_width $core_height]
}

# Strips, channels and lane slices
# Only Metal5 crosses a macro, and it runs east-west, so every north-south wire
# between the front end and the hub passes the wall of the north factor and
# chip rows through the west passage beside C3, the two channels between the
# macro columns or the east strip. The east strip holds bias removal and the
# demapper with room for the Release 8 logic (8% of the block). The lanes share
# the rest of the width in six equal slices a band, each over or under its
# macro half, give or take the channels and strips.
set pin_strip 25.0
set passage 110.0
set west_strip [snap [expr {$macro_height + $passage}] $site_width]
set east_strip [snap [expr {$growth * ([area_of u_bias_removal u_llr_demapper] + 0.08 * $total_area) / (0.60 * $core_height)}] $site_width]
set channel [expr {min(100.0, max(40.0, ($core_width - $west_strip - 3 * $macro_width - $east_strip) / 2))}]
set channel [snap $channel $site_width]
set east_strip_x [expr {max([snap [expr {$core_width - $east_strip}] $site_width], $west_strip + 3 * $macro_width + 2 * $channel)}]
set lane_slice [expr {$east_strip_x / 6}]

# Bands
# The macro rows are fixed. The lane bands take the height that their lanes
# need at 70% density, and the hub strip and the front-end channel share the
# rest in proportion to their areas. The hub's own logic has no region, so it
# may also use the strips at its height.
set row_gap [snap 2.0 $row_height]
set free_height [expr {$core_height - 4 * $macro_height - $row_gap}]
set row_width [expr {3 * $macro_width + 2 * $channel}]
# At 65% the lanes came out at 53 to 58% and the hub strip at 77% after
# placement, so the lanes are packed closer to give the hub its room.
set lane_band [expr {$growth * $lane_area / (0.70 * $lane_slice) + $pin_strip}]
set hub_need [expr {$growth * [area_of u_pivot_unit u_detect_sequencer u_lane_array] / (0.60 * $core_width)}]
set front_end_need [expr {$growth * [area_of u_correlation_builder] / (0.60 * ($east_strip_x - $west_strip)) + 2 * $pin_strip}]
set scale [expr {($free_height - 2 * $lane_band) / ($hub_need + $front_end_need)}]
if {$scale < 0.7} { error [format "the lane bands leave the hub and front end only %.0f%% of their height" [expr {100 * $scale}]] }
set hub_band [expr {$scale * $hub_need}]
set front_end_band [expr {$scale * $front_end_need}]
set standing_offset 0.0
puts [format "Unit areas: lane %.0f, hub %.0f, front end %.0f, east %.0f, all %.0f um2" $lane_area [area_of u_pivot_unit u_detect_sequencer u_lane_array] [area_of u_correlation_builder] [area_of u_bias_removal u_llr_demapper] $total_area]
puts [format "Hub and front end at %.2f of their height at the target density" $scale]

# Macros keep 2 um apart at least, because each macro's Metal2 stops 0.025 um
# inside its edge and abutted macros would break the 0.21 um spacing rule.

# Columns of the three macro rows
set column_x {}
for {set column 0} {$column < 3} {incr column} {
    lappend column_x [snap [expr {$west_strip + $column * ($macro_width + $channel)}] $site_width]
}

# Rows from the south edge up
set south_factor_y 0.0
set lower_lanes_y [snap $macro_height $row_height]
set hub_y [snap [expr {$lower_lanes_y + $lane_band}] $row_height]
set upper_lanes_y [snap [expr {$hub_y + $hub_band}] $row_height]
set north_factor_y [snap [expr {$upper_lanes_y + $lane_band}] $row_height]
set chip_y [snap [expr {$north_factor_y + $macro_height + $row_gap}] $row_height]
set front_end_y [snap [expr {$chip_y + $macro_height}] $row_height]
set core_height [snap $core_height $row_height]
set front_end_band [expr {$core_height - $macro_height - $front_end_y}]
set correlation_y [expr {$core_height - $macro_height}]
set standing_y [expr {$core_height - $macro_width}]

set core_width [snap $core_width $site_width]
set east_strip [expr {$core_width - $east_strip_x}]

set margin_x [snap 5.0 $site_width]
set margin_y [snap 5.0 $row_height]

puts [format "Floorplan: core %.2f x %.2f um (%.2f:1), lane band %.1f, hub %.1f, front end %.1f, west strip %.1f, channels %.1f, east strip %.1f um" $core_width $core_height [expr {$core_width / $core_height}] $lane_band $hub_band $front_end_band $west_strip $channel $east_strip]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
# Tracks
# The platform's tracks swap the pitches of the horizontal and vertical layers,
# so they miss the cells' pins. Metal1 to Metal5 take the technology's pitches,
# 0.48 um across vertical wires and 0.42 um across horizontal ones.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro placement
# Each factor macro faces its two lanes, the chip buffer faces the front end from
# the south and the correlation row from the north. The macro's pins lie on its
# south edge in R0, so MX turns them north and R90 turns them east.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc put_macro {pattern x y orientation} {
    set inst [find_macro $pattern]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $::margin_x}] [expr {$y + $::margin_y}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

for {set column 0} {$column < 3} {incr column} {
    set x [lindex $column_x $column]
    put_macro "u_factor_mem_$column*u_macro" $x $south_factor_y MX
    put_macro "u_factor_mem_[expr {$column + 3}]*u_macro" $x $north_factor_y R0
    put_macro "u_chip_mem_$column*u_macro" $x $chip_y MX
    put_macro "u_corr_mem_$column*u_macro" $x $correlation_y R0
}
put_macro "u_corr_mem_3*u_macro" $standing_offset $standing_y R90

# Bands for the placement stages, in core coordinates
foreach {name value} [list pin_strip $pin_strip west_strip $west_strip channel $channel lane_slice $lane_slice east_strip_x $east_strip_x lower_lanes_y $lower_lanes_y hub_y $hub_y upper_lanes_y $upper_lanes_y north_factor_y $north_factor_y front_end_y $front_end_y correlation_y $correlation_y standing_y $standing_y] {
    odb::dbDoubleProperty_create $block $name $value
}

# Keep-outs
# Rows are cut around every macro with a halo, which also closes the 2 um gap
# between the stacked factor and chip rows.
cut_rows -halo_width_x $halo -halo_width_y $halo
odb::dbDoubleProperty_create $block macro_halo $halo

# Pins
# Samples and descriptors enter on the west edge below the standing macro, LLRs
# leave on the east edge beside the hub, the ring, test and reset pins sit on the
# south edge of the west strip, and the clock enters at the south-west corner.
set clock_x 40.0
set west_pins [get_ports {smp_* dsc_*}]
set east_pins [get_ports {llr_*}]
set south_pins [get_ports {ring_in_* ring_out_* ring_clk ring_rst_n rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $west_pins -region left:[expr {$lower_lanes_y + 40}]-[expr {$standing_y - 40}]
set_io_pin_constraint -pin_names $east_pins -region right:[expr {$lower_lanes_y + $lane_band - 200}]-[expr {$upper_lanes_y + 200}]
set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$clock_x + 20}]-[expr {$west_strip - 10}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers Metal3 -ver_layers Metal2

write_stage 1_floorplan
