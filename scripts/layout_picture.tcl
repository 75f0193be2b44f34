# Floorplan picture for the README: macros, pins and the cells of each unit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Units, highlight groups and legend colours
# The viewer fixes the colour of each highlight group, so the legend repeats
# it. The lane array is drawn in greens, with the lanes alternating in two
# shades so that the twelve slices stand apart.
set units {
    lane_even              {0  #00ff00 "even lanes"}
    lane_odd               {5  #008000 "odd lanes"}
    u_lane_array           {10 #bfff00 "lane array columns"}
    u_pivot_unit           {3  #ff00ff "pivot unit"}
    u_detect_sequencer     {2  #00ffff "detect sequencer"}
    u_correlation_builder  {1  #ffff00 "correlation builder"}
    u_sample_intake        {12 #ffc0cb "sample intake"}
    u_bias_removal         {4  #ff0000 "bias removal"}
    u_llr_demapper         {8  #ffa500 "LLR demapper"}
    u_register_ring        {7  #0000ff "register ring"}
}

# Cells by unit
# Cell names begin with their module instance path. Lane positions are summed
# for the lane numbers. The memory wrappers and reset synchronizers keep no
# colour.
set unit_of {}
set loose {}
set lane_sums {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_lane_array[./]g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        set unit [expr {$lane % 2 ? "lane_odd" : "lane_even"}]
        lassign [$inst getLocation] x y
        lassign [expr {[dict exists $lane_sums $lane] ? [dict get $lane_sums $lane] : {0 0 0}}] sum_x sum_y count
        dict set lane_sums $lane [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
    } else {
        set unit [lindex [split $name ./] 0]
    }
    if {[dict exists $units $unit]} {
        dict set unit_of $inst $unit
    } elseif {![string match u_* $unit]} {
        lappend loose $inst
    }
}

# Cells added after synthesis
# Repair buffers and remapped gates have plain names, more than a quarter of
# all cells. Each takes the unit of most cells on its signal nets, and repeated
# passes carry that along buffer chains. Nets of more than 32 pins (clock,
# resets, scan enable) give no votes.
for {set pass 0} {$pass < 6 && [llength $loose] > 0} {incr pass} {
    set unplaced {}
    foreach inst $loose {
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
            foreach neighbour_iterm [$net getITerms] {
                set neighbour [$neighbour_iterm getInst]
                if {[dict exists $unit_of $neighbour]} {
                    dict incr votes [dict get $unit_of $neighbour]
                }
            }
        }
        if {[dict size $votes] == 0} {
            lappend unplaced $inst
        } else {
            dict set unit_of $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {[llength $unplaced] == [llength $loose]} break
    set loose $unplaced
}
puts "Cells left without a unit: [llength $loose]"

# Highlights
dict for {inst unit} $unit_of {
    gui::highlight_inst [$inst getName] [lindex [dict get $units $unit] 0]
}

# Display
# The viewer draws pin markers only for visible nets and only while pin names
# are on (names too small to read are left out), so both stay on and the
# wires and supply grid go off instead. The pin layers are white, and Metal4
# is grey so that the macros show as grey blocks.
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color white
}
gui::set_display_controls "Layers/Metal4" visible true
gui::set_display_controls "Layers/Metal4" color "#707070"
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Picture area
# The legend takes four lines under the die.
set image_width 640
set label_size 14
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set margin [expr {0.03 * $die_width}]
set area_width [expr {$die_width + 2 * $margin}]
set pixel [expr {$area_width / $image_width}]
set line_pitch [expr {1.6 * $label_size * $pixel}]
set legend_top [expr {-$margin - 0.5 * $line_pitch}]
set area [list -$margin [expr {$legend_top - 4 * $line_pitch}] [expr {$die_width + $margin}] [expr {$die_height + $margin}]]

# Macro labels
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    regexp {^u_([a-z]+)_mem_} [$inst getName] -> kind
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -color black -size $label_size $kind
}

# Lane numbers
dict for {lane sums} $lane_sums {
    lassign $sums sum_x sum_y count
    set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
    set y [ord::dbu_to_microns [expr {$sum_y / $count}]]
    add_label -position [list $x $y] -color [expr {$lane % 2 ? "white" : "black"}] -size $label_size $lane
}

# Legend
# A coloured square and a name for each unit, in three columns
set column_width [expr {$area_width / 3}]
set legend {}
foreach {unit setting} $units {
    lassign $setting group colour text
    lappend legend $colour $text
}
lappend legend "#707070" "SRAM macros"
set entry 0
foreach {colour text} $legend {
    set x [expr {-0.5 * $margin + ($entry / 4) * $column_width}]
    set y [expr {$legend_top - ($entry % 4) * $line_pitch}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size $label_size "\u25a0"
    add_label -position [list [expr {$x + 1.5 * $label_size * $pixel}] $y] -anchor "left center" \
        -color "#d0d0d0" -size $label_size $text
    incr entry
}
set y [expr {$legend_top - 3 * $line_pitch}]
add_label -position [list $x $y] -anchor "left center" -color "#d0d0d0" -size $label_size \
    [format "die %.2f x %.2f mm" [expr {$die_width / 1000}] [expr {$die_height / 1000}]]

save_image -area $area -width $image_width $::env(LAYOUT_PNG)
