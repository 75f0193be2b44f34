# Global placement with region guidance

source [file join [file dirname [info script]] libraries.tcl]
read_stage 3_pdn

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

proc band {name} {
    expr {[[odb::dbDoubleProperty_find $::block $name] getValue] + $::core_y}
}

# Units by instance name
# Synthesis flattens the design, so each cell's name begins with the path of
# its module instance. The separator may be '.' or '/', and the brackets of a
# generate index come escaped.
set unit_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_lane_array[./](?:g_lane\\?\[(\d+)\\?\]|u_lane_(\d+))[./]} $name -> generated plain]} {
        dict lappend unit_cells lane_[expr {$generated ne "" ? $generated : $plain}] $inst
    } elseif {[regexp {^(u_pivot_unit|u_detect_sequencer|u_correlation_builder|u_bias_removal|u_llr_demapper|u_register_ring)[./]} $name -> unit]} {
        dict lappend unit_cells $unit $inst
    } elseif {[regexp {^(u_(?:chip|corr|factor)_mem_\d+)[./]} $name -> wrapper] && ![[$inst getMaster] isBlock]} {
        dict lappend unit_cells $wrapper $inst
    }
}

proc fence {name boxes members} {
    if {![dict exists $::unit_cells [lindex $members 0]]} { error "no cells found for [lindex $members 0]" }
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
        odb::dbBox_create $region $x1 $y1 $x2 $y2
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach member $members {
        if {![dict exists $::unit_cells $member]} { error "no cells found for $member" }
        foreach inst [dict get $::unit_cells $member] { $group addInst $inst; incr count }
    }
    puts [format "Region %-16s %6d cells" $name $count]
}

# Lanes
# Lanes 0 to 5 sit above the south factor row and lanes 6 to 11 below the north
# row, each in its slice of the band, which lies over or under the macro half
# that feeds it (factor macro m serves lanes 2m and 2m + 1). A region is closed
# to every cell outside its group, so a strip along the macro pins stays open
# for the read capture registers of the memory wrappers.
set pin_strip [expr {[band pin_strip] - $core_y}]
set lane_slice [expr {[band lane_slice] - $core_y}]
set lane_count [llength [lsearch -all -regexp [dict keys $unit_cells] {^lane_}]]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set x1 [expr {$core_x + ($lane % 6) * $lane_slice}]
    set x2 [expr {$x1 + $lane_slice}]
    if {$lane < 6} {
        set y1 [expr {[band lower_lanes_y] + $pin_strip}]
        set y2 [band hub_y]
    } else {
        set y1 [band upper_lanes_y]
        set y2 [expr {[band north_factor_y] - $pin_strip}]
    }
    fence lane_$lane [list [list $x1 $y1 $x2 $y2]] [list lane_$lane]
}

# Front end and east strip
# The correlation builder fills the channel between the chip and correlation
# rows, and bias removal and the demapper the east strip, which no other logic
# may enter, so that it keeps room for the Release 8 logic.
set west_edge [expr {$core_x + [band west_strip] - $core_y}]
set east_edge [expr {[band east_strip_x] - $core_y + $core_x}]
fence front_end [list [list $west_edge [expr {[band front_end_y] + $pin_strip}] $east_edge [expr {[band correlation_y] - $pin_strip}]]] {u_correlation_builder}
fence east_strip [list [list $east_edge $core_y $core_right [ord::dbu_to_microns [$core yMax]]]] {u_bias_removal u_llr_demapper}

# Memory read capture
# The macro's clock-to-output leaves about 0.05 ns of the cycle at the slow
# corner, so each wrapper's capture registers go into the strip along its
# macro's pin edge, which the regions above leave open.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {^(u_(?:chip|corr|factor)_mem_\d+)[./]} [$inst getName] -> wrapper]} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm {A_DOUT[0]}] getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] x1 y1 x2 y2
    set pin_y [ord::dbu_to_microns [$pin yMin]]
    set pin_x [ord::dbu_to_microns [$pin xMin]]
    if {$pin_x > $x2 - 1.0} {
        set strip [list $x2 $y1 [expr {$x2 + $pin_strip}] $y2]
    } elseif {$pin_y > $y2 - 1.0} {
        set strip [list $x1 $y2 $x2 [expr {$y2 + $pin_strip}]]
    } else {
        set strip [list $x1 [expr {$y1 - $pin_strip}] $x2 $y1]
    }
    fence $wrapper [list $strip] [list $wrapper]
}

# Each register that a macro output drives directly stands in front of that
# pin, just outside the halo, and is held there while the rest is placed, so
# that placement puts no buffer into the read path. Legalization later shifts
# it by a few sites.
set halo [expr {[band macro_halo] - $core_y}]
set moved 0
set captured {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set loads [lmap load [[$iterm getNet] getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {[llength $loads] != 1} continue
        set register [[lindex $loads 0] getInst]
        if {![[$register getMaster] isSequential] || [[lindex $loads 0] getMTerm] ne [[$register getMaster] findMTerm D]} continue
        set pin [$iterm getBBox]
        set width [[$register getMaster] getWidth]
        set height [[$register getMaster] getHeight]
        set gap [ord::microns_to_dbu $halo]
        if {[$pin xMax] >= [$box xMax]} {
            set x [expr {[$box xMax] + $gap}]
            set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
        } elseif {[$pin yMax] >= [$box yMax]} {
            set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
            set y [expr {[$box yMax] + $gap}]
        } else {
            set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
            set y [expr {[$box yMin] - $gap - $height}]
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend captured $register
        incr moved
    }
}
puts "Read capture: $moved registers placed in front of their macro pins"

# Channels
# The gaps between the macro columns and the west strip beside the south row
# are kept for wires: logic placed there sits in a dead end between macros
# and crowds the few tracks that lead out. Soft blockages keep global
# placement out, while repair and clock buffers may still stand there.
set macro_rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] eq "R90"} continue
    set box [$inst getBBox]
    dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
}
set blocked {}
dict for {row_y columns} $macro_rows {
    set columns [lsort -integer -index 0 $columns]
    set row_top [lindex $columns 0 2]
    for {set index 1} {$index < [llength $columns]} {incr index} {
        lappend blocked [list [lindex $columns [expr {$index - 1}] 1] $row_y [lindex $columns $index 0] $row_top]
    }
}
set south_row_top [ord::microns_to_dbu [band lower_lanes_y]]
lappend blocked [list [$core xMin] [$core yMin] [ord::microns_to_dbu [expr {[band west_strip] - $core_y + $core_x}]] $south_row_top]
foreach box $blocked {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
puts "Soft blockages: [llength $blocked]"

# Placement
# The regions guide this first placement only. They are dropped afterwards, so
# that repair and clock buffers can stand next to the cells they serve.
global_placement -density 0.62 -timing_driven

foreach region [$block getRegions] {
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
foreach register $captured { $register setPlacementStatus PLACED }

write_stage 4_place
