# Utilization of the placed design, for the whole core and each floorplan region
# Run in the layout tool with FLOW_DIR set. UTILIZATION_STAGE names the database
# (6_detail_place unless given) and UTILIZATION_LIMIT the highest utilization
# allowed in any region, in percent (75 unless given). UTILIZATION_SAVE writes
# the figures to a file, and UTILIZATION_BASE reads such a file of the base
# revision and sets this design's regions beside it.

source [file join [file dirname [info script]] .. flow libraries.tcl]
set stage [expr {[info exists ::env(UTILIZATION_STAGE)] ? $::env(UTILIZATION_STAGE) : "6_detail_place"}]
set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? double($::env(UTILIZATION_LIMIT)) : 75.0}]
read_db $flow_dir/$stage.odb

set block [ord::get_db_block]
set failures 0

proc microns {value} { ord::dbu_to_microns $value }

proc setting {name} {
    set property [odb::dbDoubleProperty_find $::block $name]
    if {$property eq "NULL"} { error "the floorplan stage left no setting $name" }
    return [$property getValue]
}

# Core, in core coordinates
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set width [microns [$core dx]]
set height [microns [$core dy]]

# Regions
# The strips run the full height of the core. Between them, the bands stack
# from the south factor row up, and what the bands leave are the macro rows
# with the channels between their columns.
set west [setting west_strip]
set east [setting east_strip_x]
set edges [list 0.0 [setting lower_lanes_y] [setting hub_y] [setting upper_lanes_y] [setting north_factor_y] [setting front_end_y] [setting correlation_y] $height]
if {[lsort -real $edges] ne $edges || $west <= 0 || $east <= $west || $east >= $width} {
    error "floorplan settings out of order: west $west, east $east, bands $edges"
}
lassign $edges bottom lower_lanes hub upper_lanes north_factor front_end correlation top
set regions [list \
    "west strip" [list [list 0.0 0.0 $west $height]] \
    "south lane band" [list [list $west $lower_lanes $east $hub]] \
    "hub strip" [list [list $west $hub $east $upper_lanes]] \
    "north lane band" [list [list $west $upper_lanes $east $north_factor]] \
    "front end" [list [list $west $front_end $east $correlation]] \
    "east strip" [list [list $east 0.0 $width $height]] \
    "macro rows" [list [list $west 0.0 $east $lower_lanes] [list $west $north_factor $east $front_end] [list $west $correlation $east $height]]]

# Macros with their halos
set halo [setting macro_halo]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list \
        [expr {[microns [$box xMin]] - $core_x - $halo}] [expr {[microns [$box yMin]] - $core_y - $halo}] \
        [expr {[microns [$box xMax]] - $core_x + $halo}] [expr {[microns [$box yMax]] - $core_y + $halo}]]
}
if {[llength $keep_outs] != 13} { error "found [llength $keep_outs] macros, not 13" }

# Area of a box outside the keep-outs. The keep-outs of neighbouring macros
# overlap, so the covered part is summed over the grid that their edges cut.
proc free_area {box} {
    lassign $box x1 y1 x2 y2
    set clipped {}
    foreach keep_out $::keep_outs {
        lassign $keep_out kx1 ky1 kx2 ky2
        set kx1 [expr {max($kx1, $x1)}]
        set ky1 [expr {max($ky1, $y1)}]
        set kx2 [expr {min($kx2, $x2)}]
        set ky2 [expr {min($ky2, $y2)}]
        if {$kx1 < $kx2 && $ky1 < $ky2} { lappend clipped [list $kx1 $ky1 $kx2 $ky2] }
    }
    set xs [lsort -real -unique [concat {*}[lmap keep_out $clipped { list [lindex $keep_out 0] [lindex $keep_out 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap keep_out $clipped { list [lindex $keep_out 1] [lindex $keep_out 3] }]]]
    set covered 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
            set x [expr {($xa + $xb) / 2}]
            set y [expr {($ya + $yb) / 2}]
            foreach keep_out $clipped {
                lassign $keep_out kx1 ky1 kx2 ky2
                if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
                    set covered [expr {$covered + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    expr {($x2 - $x1) * ($y2 - $y1) - $covered}
}

set names [dict keys $regions]
set figures {}
foreach name $names {
    set area 0.0
    foreach box [dict get $regions $name] { set area [expr {$area + [free_area $box]}] }
    dict set figures $name [dict create free $area count 0 cells 0.0 taps 0.0 fill 0.0]
}

# Standard cells by the region of their centre
# Fill and decap cells (class SPACER) only take up what placement left, so they
# are listed but not counted. Taps are counted, since they hold their sites.
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![$inst isPlaced]} { lappend unplaced [$inst getName]; continue }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        set kind fill
    } elseif {$type eq "CORE_WELLTAP" || [string match *tap* [$master getName]]} {
        set kind taps
    } else {
        set kind cells
    }
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2 - $core_x}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2 - $core_y}]
    set home ""
    foreach name $names {
        foreach region_box [dict get $regions $name] {
            lassign $region_box x1 y1 x2 y2
            if {$x >= $x1 && $y >= $y1 && ($x < $x2 || $x2 == $width) && ($y < $y2 || $y2 == $height)} { set home $name }
        }
        if {$home ne ""} break
    }
    if {$home eq ""} { lappend unplaced "[$inst getName] (outside the core)"; continue }
    dict set figures $home $kind [expr {[dict get $figures $home $kind] + $area}]
    if {$kind ne "fill"} { dict set figures $home count [expr {[dict get $figures $home count] + 1}] }
}

# Whole core
set whole [dict create free 0.0 count 0 cells 0.0 taps 0.0 fill 0.0]
foreach name $names {
    foreach key [dict keys $whole] { dict set whole $key [expr {[dict get $whole $key] + [dict get $figures $name $key]}] }
}
dict set figures "whole core" $whole

# Table
puts [format "Utilization of %s: standard cells and taps over the core outside the macros and their %.2f um halos" $stage $halo]
puts [format "%-16s %11s %8s %11s %7s %9s %9s" region "free um2" cells "cell um2" "util %" "taps um2" "fill um2"]
set over {}
dict for {name figure} $figures {
    dict with figure {}
    set used [expr {$cells + $taps}]
    if {$free < 1.0} {
        set shown [expr {$used > 0 ? "full" : "-"}]
        if {$used > 0} { lappend over "$name (cells in no free area)" }
    } else {
        set shown [format %.1f [expr {100.0 * $used / $free}]]
        if {100.0 * $used / $free > $limit && $name ne "whole core"} { lappend over "$name $shown%" }
    }
    puts [format "%-16s %11.0f %8d %11.0f %7s %9.0f %9.0f" $name $free $count $cells $shown $taps $fill]
}

# Figures for a later comparison
if {[info exists ::env(UTILIZATION_SAVE)]} {
    set out [open $::env(UTILIZATION_SAVE) w]
    dict for {name figure} $figures { puts $out [list $name $figure] }
    close $out
}

# Against the base revision
# Both must have the same outline and macros, so every region's free area must
# agree. A region whose free area moved means a moved macro or a new outline.
if {[info exists ::env(UTILIZATION_BASE)]} {
    set in [open $::env(UTILIZATION_BASE)]
    set base [dict create]
    foreach line [split [string trim [read $in]] "\n"] { dict set base {*}$line }
    close $in
    puts ""
    puts "Against the base: $::env(UTILIZATION_BASE)"
    puts [format "%-16s %10s %10s %8s %8s %8s" region "base util" "this util" points "base n" "this n"]
    dict for {name figure} $figures {
        if {![dict exists $base $name]} {
            puts "FAIL region $name: not in the base's figures"
            incr failures
            continue
        }
        set base_free [dict get $base $name free]
        set free [dict get $figure free]
        if {abs($free - $base_free) > 1.0} {
            puts [format "FAIL region %s: free area %.0f um2 against the base's %.0f" $name $free $base_free]
            incr failures
            continue
        }
        if {$free < 1.0} continue
        set base_used [expr {100.0 * ([dict get $base $name cells] + [dict get $base $name taps]) / $free}]
        set used [expr {100.0 * ([dict get $figure cells] + [dict get $figure taps]) / $free}]
        puts [format "%-16s %9.1f%% %9.1f%% %+8.1f %8d %8d" $name $base_used $used [expr {$used - $base_used}] \
            [dict get $base $name count] [dict get $figure count]]
    }
}

# Checks
if {[llength $unplaced]} {
    puts "FAIL placement: [llength $unplaced] standard cells not counted [lrange $unplaced 0 4]"
    incr failures
}
if {[llength $over]} {
    puts "FAIL utilization: over $limit% in [join $over {, }]"
    incr failures
} else {
    puts [format "PASS utilization: every region at or below %.1f%%" $limit]
}

puts [expr {$failures ? "UTILIZATION FAIL ($failures)" : "UTILIZATION PASS"}]
exit [expr {$failures ? 1 : 0}]
