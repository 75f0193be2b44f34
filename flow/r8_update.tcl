# Release 8 logic brought into the base's routed database

source [file join [file dirname [info script]] libraries.tcl]
if {[info commands update_to_netlist] eq ""} { error "the netlist update needs the layout tool's hooks" }

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set ::clock_tree_built 1
read_db $::env(R8_BASE_DB)
layout_settings
read_sdc $::env(SDC)
define_scene slow -liberty [list sg13g2_stdcell_slow_1p08V_125C ${sram}_slow_1p08V_125C]
define_scene fast -liberty [list sg13g2_stdcell_fast_1p32V_m40C ${sram}_fast_1p32V_m55C]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
set core [$block getCoreArea]
set report_dir $flow_dir/reports
file mkdir $report_dir
set started [clock seconds]

# Base record
# Cells by name with master and place, to tell new and touched cells later,
# and the macros and pins, which must not move.
set base_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc fixed_shapes {} {
    set shapes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend shapes [list [$inst getName] {*}[$inst getLocation] [$inst getOrient]] }
    }
    foreach bterm [$::block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lappend shapes [list die {*}[lmap side {xMin yMin xMax yMax} { [$::block getDieArea] $side }]]
    return [lsort $shapes]
}
set base_shapes [fixed_shapes]

# Clock nets
proc driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc is_clock_buffer {inst} { regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] }

# Gate or port at the top of a sink's branch, and the clock buffers on the way
proc clock_root {net} {
    set buffers {}
    while {1} {
        set source [driver $net]
        if {$source eq ""} { return [list $net $buffers] }
        set cell [$source getInst]
        if {![is_clock_buffer $cell]} { return [list $net $buffers] }
        lappend buffers $cell
        set net [[$cell findITerm A] getNet]
    }
}

# A leaf is a net from a clock buffer into clock pins
proc is_leaf {net} {
    set source [driver $net]
    if {$source eq "" || ![is_clock_buffer [$source getInst]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { return 1 }
    }
    return 0
}

# Late clock arrival at the slow corner, the one the balance below uses
proc arrival {iterm} {
    set late [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $late]} { error "no rising clock arrival at [[$iterm getInst] getName]" }
    return $late
}

# Base clock arrivals, on the base's own extracted wires: the mean at the
# clock pins of each leaf, and the window of the core clock's registers
extract_for_timing $platform/IHP_rcx_patterns.rules
set leaf_arrival {}
foreach net [$block getNets] {
    if {![is_leaf $net]} continue
    set times {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend times [arrival $iterm] }
    }
    dict set leaf_arrival [$net getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set window {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} { lappend window [get_property $pin arrival_max_rise] }
}
set window [lsort -real $window]
set clock_target [expr {([lindex $window 0] + [lindex $window end]) / 2.0}]
puts [format "Clock: base sinks %.3f to %.3f ns, target %.3f ns" [lindex $window 0] [lindex $window end] $clock_target]
set base_nets [llength [$block getNets]]

# New netlist
# Fillers go first, to give the new cells room, and come back after routing.
# The first call of route_edits opens the session that records every change
# for the incremental global route.
remove_fillers
route_edits
update_to_netlist $::env(TARGET_NETLIST)

set new_cells {}
set touched {}
set touched_set {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend new_cells $inst
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend touched $inst
        dict set touched_set $inst 1
    }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - [llength $new_cells])}]
puts "Netlist: [llength $new_cells] cells added, $removed removed, [llength $touched] changed in place"

# Placement of the new cells
# Cells of bias removal and the demapper go to the east strip, which the
# floorplan keeps for the Release 8 logic. Any other new cell goes to the
# middle of the cells it connects to, found over nets of up to 50 pins and
# passed on through chains of new cells.
proc setting {name} { [odb::dbDoubleProperty_find $::block $name] getValue }
set east_x [expr {[$core xMin] + [ord::microns_to_dbu [setting east_strip_x]]}]
set east {}
set pending {}
foreach inst $new_cells {
    if {[regexp {^u_(bias_removal|llr_demapper)[./]} [$inst getName]]} { lappend east $inst } else { lappend pending $inst }
}
set spots {}
for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
    set left {}
    set found {}
    foreach inst $pending {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $base_cells [$neighbour getName]]} {
                    lassign [$neighbour getLocation] x y
                } elseif {[dict exists $spots $neighbour]} {
                    lassign [dict get $spots $neighbour] x y
                } else {
                    continue
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count} { lappend found $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] } else { lappend left $inst }
    }
    dict for {inst spot} $found { dict set spots $inst $spot }
    set pending $left
}
lappend east {*}$pending
dict for {inst spot} $spots { $inst setLocation {*}$spot }
puts "Placement: [llength $east] new cells in the east strip, [dict size $spots] beside their neighbours"

# The base's cells stay where they are while the new ones are placed
set region [odb::dbRegion_create $block r8_east]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_x [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region r8_east]
foreach inst $east { $group addInst $inst }
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $base_cells [$inst getName]] || [dict exists $spots $inst]) && ![dict exists $touched_set $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
global_placement -density 0.6 -skip_io
foreach inst $held { if {![dict exists $base_cells [$inst getName]]} { $inst setPlacementStatus PLACED } }
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Clock of the new registers and clock gates
# The new netlist hangs them on whatever leaf of the tree carries their
# clock, so leaves end up with far more than the 8 sinks of the tree's
# clusters. A new sink on the core clock moves to the nearest leaf with room.
# Each clock gate with new sinks gets its own subtree built again, with all
# its sinks, old and new, because its leaves have no room for them.
set sink_count_limit 8
set new_sinks {}
foreach inst $new_cells {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} { lappend new_sinks $inst }
}
set clk_net [[$block findBTerm clk] getNet]

# Leaves of the core clock: nets from a clock buffer into clock pins, whose
# branch goes back to the clk port through buffers alone
set core_leaves {}
set leaf_depth {}
set leaf_location {}
foreach net [$block getNets] {
    if {![is_leaf $net]} continue
    lassign [clock_root $net] root buffers
    if {$root ne $clk_net} continue
    lappend core_leaves $net
    dict set leaf_depth $net [llength $buffers]
    dict set leaf_location $net [[[driver $net] getInst] getLocation]
}

# Leaves of the core clock drive either clock gates or registers, and those of
# the gates end one level earlier, so a new sink takes a leaf of its own kind.
proc sink_kind {inst} { expr {[string match *gcp* [[$inst getMaster] getName]] ? "gate" : "register"} }
set leaf_kind {}
set depths {}
foreach net $core_leaves {
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $base_cells [$load getName]]} { dict set leaf_kind $net [sink_kind $load] }
    }
    if {[dict exists $leaf_kind $net]} { dict incr depths "[dict get $leaf_kind $net] [dict get $leaf_depth $net]" }
}
puts "Clock: [llength $core_leaves] core leaves, by kind and depth: $depths"

# Leaves lie at different depths, and the regional taps of a trunk differ in
# depth too, so a new sink takes a leaf at the depth that most leaves of its
# kind nearby have, and gets the latency of the sinks around it.
proc distance {net x y} {
    lassign [dict get $::leaf_location $net] leaf_x leaf_y
    expr {abs($leaf_x - $x) + abs($leaf_y - $y)}
}
proc local_depth {kind x y} {
    global core_leaves leaf_kind leaf_depth
    set ranked {}
    foreach net $core_leaves {
        if {[dict exists $leaf_kind $net] && [dict get $leaf_kind $net] eq $kind} { lappend ranked [list [distance $net $x $y] [dict get $leaf_depth $net]] }
    }
    set counts {}
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 15] { dict incr counts [lindex $entry 1] }
    set usual ""
    dict for {level count} $counts { if {$usual eq "" || $count > [dict get $counts $usual]} { set usual $level } }
    return $usual
}

# A leaf far from its sink brings a long wire after a small driver: a new
# register hung 1.8 mm from its leaf saw 317 ps of clock slew against 150.
# So a new sink takes a leaf with room within 250 um, at the usual depth or
# one level off. Where no such leaf has room, a full leaf of its kind nearby
# at the usual depth gets a sibling: a buffer of the same cell beside the
# sink, fed from the same parent if that parent drives fewer than 8 pins.
# The sibling then serves the next new sinks around it as a leaf with room.
set reach [ord::microns_to_dbu 250]
set siblings 0
proc sibling_leaf {leaf x y} {
    global block core_leaves leaf_kind leaf_depth leaf_location siblings sink_count_limit
    set source [driver $leaf]
    set parent [[[$source getInst] findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getITerms]] - 1 >= $sink_count_limit} { return "" }
    set cell [odb::dbInst_create $block [[$source getInst] getMaster] r8_clkbuf_leaf_$siblings]
    set net [odb::dbNet_create $block r8_clknet_leaf_$siblings]
    incr siblings
    $net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm X] connect $net
    $cell setOrient R0
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend core_leaves $net
    if {[dict exists $leaf_kind $leaf]} { dict set leaf_kind $net [dict get $leaf_kind $leaf] }
    dict set leaf_depth $net [dict get $leaf_depth $leaf]
    dict set leaf_location $net [list $x $y]
    return $net
}

set rebuilt {}
set rehomed 0
set off_depth 0
set far_leaves 0
foreach inst $new_sinks {
    lassign [clock_root [[$inst findITerm CLK] getNet]] root buffers
    if {$root eq $clk_net} {
        set pin [$inst findITerm CLK]
        set kind [sink_kind $inst]
        set current [$pin getNet]
        lassign [$inst getLocation] x y
        set usual [local_depth $kind $x $y]
        if {[llength [$current getITerms]] - 1 <= $sink_count_limit && [dict exists $leaf_kind $current] && [dict get $leaf_kind $current] eq $kind && [dict get $leaf_depth $current] == $usual && [distance $current $x $y] <= $reach} continue
        # Nearest leaf with room within reach at the usual depth, else one level off
        set best ""
        set slack 0
        foreach slack {0 1} {
            foreach net $core_leaves {
                if {[llength [$net getITerms]] - 1 >= $sink_count_limit || ![dict exists $leaf_kind $net] || [dict get $leaf_kind $net] ne $kind} continue
                if {abs([dict get $leaf_depth $net] - $usual) > $slack} continue
                set candidate [distance $net $x $y]
                if {$candidate > $reach} continue
                if {$best eq "" || $candidate < $best_distance} { set best $net; set best_distance $candidate }
            }
            if {$best ne ""} break
        }
        # Else a sibling of the nearest full leaf at the usual depth
        if {$best eq ""} {
            set ranked {}
            foreach net $core_leaves {
                if {![dict exists $leaf_kind $net] || [dict get $leaf_kind $net] ne $kind || [dict get $leaf_depth $net] != $usual} continue
                lappend ranked [list [distance $net $x $y] $net]
            }
            foreach entry [lsort -integer -index 0 $ranked] {
                set best [sibling_leaf [lindex $entry 1] $x $y]
                if {$best ne ""} break
            }
            set slack 0
        }
        # Else the nearest leaf with room at any distance and depth
        if {$best eq ""} {
            foreach net $core_leaves {
                if {[llength [$net getITerms]] - 1 >= $sink_count_limit || ![dict exists $leaf_kind $net] || [dict get $leaf_kind $net] ne $kind} continue
                set candidate [distance $net $x $y]
                if {$best eq "" || $candidate < $best_distance} { set best $net; set best_distance $candidate }
            }
            set slack 1
            incr far_leaves
        }
        if {$best eq ""} { error "no leaf of the core clock has room for [$inst getName]" }
        if {$slack} { incr off_depth }
        $pin disconnect
        $pin connect $best
        incr rehomed
    } elseif {$root ni $rebuilt} {
        lappend rebuilt $root
    }
}

# Subtrees of the gates: every sink goes back onto the gate's output and the
# old buffers go, then the tree builder makes the subtree anew.
set dropped 0
set root_sinks {}
foreach root $rebuilt {
    set stack [list $root]
    set sinks {}
    set buffers {}
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            if {[is_clock_buffer $cell]} {
                lappend buffers $cell
                lappend stack [[$cell findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root} { $iterm disconnect; $iterm connect $root }
    }
    dict set root_sinks $root $sinks
    foreach cell $buffers {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        if {$net ne $root && $net ne "NULL"} { odb::dbNet_destroy $net }
        incr dropped
    }
}
set rebuilt_names [lmap net $rebuilt { $net getName }]
puts "Clock: $rehomed new sinks moved to core clock leaves with room ($off_depth off the usual depth, $far_leaves farther than 250 um), $siblings sibling leaves added, [llength $rebuilt] gate subtrees rebuilt in place of $dropped buffers"
if {[llength $rebuilt]} {
    clock_tree_synthesis -clk_nets $rebuilt_names \
        -buf_list {sg13g2_buf_16 sg13g2_buf_8} \
        -sink_clustering_size $sink_count_limit \
        -apply_ndr none \
        {*}[clock_tree_options 0]
}

# Gates of the rebuilt subtrees
# A subtree built again has a latency of its own from its gate's clock pin,
# which depends on its size (about 0.55 ns for 16 registers, 0.9 ns for
# 400), so its gate must take its clock from a leaf that brings the subtree to
# the middle of the base's window. On the leaves that the drop's gates had
# first, their subtrees came up to 0.25 ns early or 0.27 ns late. A gate keeps
# its leaf if that suits within 0.04 ns and lies within 250 um. Otherwise it
# takes the latest leaf with room that is not too late, looked for 250 um away
# first and then farther, and 8x buffers in front of its clock pin make up the
# rest, about 0.1 ns each as in the trunk's tap balance. Leaves farther off are
# avoided because a new gate put 1.8 mm from its leaf came 0.28 ns late by the
# wire alone, so a sibling of a suitable full leaf within 250 um comes first.
estimate_parasitics -placement
set tolerance 0.04
set pad_step 0.1
set gate_report [open $report_dir/r8_clock_gates.rpt w]
puts $gate_report [format "%-56s %5s %7s %7s %7s %7s %4s" gate sinks latency wanted before leaf pads]
set gates_moved 0
set pads_added 0
foreach root $rebuilt {
    set source [driver $root]
    set gate_pin [expr {$source eq "" ? "NULL" : [[$source getInst] findITerm CLK]}]
    if {$gate_pin eq "NULL" || [lindex [clock_root [$gate_pin getNet]] 0] ne $clk_net} continue
    set gate [$gate_pin getInst]
    set sinks [dict get $root_sinks $root]
    set mean [expr {[tcl::mathop::+ {*}[lmap iterm $sinks { arrival $iterm }]] / [llength $sinks]}]
    set latency [expr {$mean - [arrival $gate_pin]}]
    set wanted [expr {$clock_target - $latency}]
    set current [$gate_pin getNet]
    set before [expr {[dict exists $leaf_arrival [$current getName]] ? [dict get $leaf_arrival [$current getName]] : -1.0}]
    lassign [$gate getLocation] x y
    set near [expr {[dict exists $leaf_location $current] && [distance $current $x $y] <= [ord::microns_to_dbu 250]}]
    set chosen $before
    if {!$near || abs($before - $wanted) > $tolerance} {
        set best ""
        foreach radius {250 500 1000 2000 100000} {
            set reach [ord::microns_to_dbu $radius]
            foreach net $core_leaves {
                if {[llength [$net getITerms]] - 1 >= $sink_count_limit || ![dict exists $leaf_arrival [$net getName]]} continue
                if {[distance $net $x $y] > $reach} continue
                set time [dict get $leaf_arrival [$net getName]]
                if {$time > $wanted + $tolerance} continue
                if {$best eq "" || $time > $chosen} { set best $net; set chosen $time }
            }
            if {$best ne ""} break
            # Within 250 um, a sibling of a full leaf that suits comes before a leaf farther off
            if {$radius == 250} {
                set ranked {}
                foreach net $core_leaves {
                    if {![dict exists $leaf_arrival [$net getName]] || [distance $net $x $y] > $reach} continue
                    set time [dict get $leaf_arrival [$net getName]]
                    if {$time <= $wanted + $tolerance} { lappend ranked [list $time $net] }
                }
                foreach entry [lsort -real -decreasing -index 0 $ranked] {
                    set best [sibling_leaf [lindex $entry 1] $x $y]
                    if {$best ne ""} {
                        set chosen [lindex $entry 0]
                        dict set leaf_arrival [$best getName] $chosen
                        break
                    }
                }
                if {$best ne ""} break
            }
        }
        if {$best eq ""} { error "no leaf of the core clock suits the gate [$gate getName]" }
        $gate_pin disconnect
        $gate_pin connect $best
        incr gates_moved
    }
    set pads [expr {max(0, int(round(($wanted - $chosen) / $pad_step)))}]
    for {set i 0} {$i < $pads} {incr i} {
        set name r8_clock_pad_$pads_added
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::db_to_sta_pin $gate_pin]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
        [$gate_pin getNet] setSigType CLOCK
        incr pads_added
    }
    puts $gate_report [format "%-56s %5d %7.3f %7.3f %7.3f %7.3f %4d" [$gate getName] [llength $sinks] $latency $wanted $before $chosen $pads]
}
close $gate_report
puts "Clock: $gates_moved gates of rebuilt subtrees moved to other leaves, $pads_added buffers in front of gates, $siblings sibling leaves in all"
write_db $flow_dir/r8_1_clock.odb

# Scan
# Each new register joins a core chain: the chains take equal shares, so that
# every chain stays as long as the next, and each share is stitched in one
# piece after the register of its chain nearest the east edge. Shares go to
# chains in the order of those registers from south to north.
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set chains {}
set channel [open $flow_dir/base_chains.txt]
while {[gets $channel line] >= 0} {
    lassign [split $line] index domain name
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { dict lappend chains $index $inst }
}
close $channel
set channel [open $flow_dir/new_registers.txt]
set new_registers [lmap name [split [string trim [read $channel]] \n] { $block findInst $name }]
close $channel
# Clock port of a register, followed back through the tree and the gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        lappend path [$net getName]
        set source [driver $net]
        if {$source eq ""} break
        set cell [$source getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port found for [$inst getName] along [join $path { }]"
}
foreach inst $new_registers {
    if {[clock_port $inst] ne "clk"} { error "new register [$inst getName] is not on the core clock" }
}

set core_chains [lsort -integer [lsearch -all -inline -not -exact [dict keys $chains] 16]]
set shares {}
foreach index $core_chains { dict set shares $index 0 }
foreach inst $new_registers {
    set shortest [lindex $core_chains 0]
    foreach index $core_chains {
        if {[llength [dict get $chains $index]] + [dict get $shares $index] < [llength [dict get $chains $shortest]] + [dict get $shares $shortest]} { set shortest $index }
    }
    dict incr shares $shortest
}

# Insertion point: the register farthest east whose follower is no
# synchronizer stage fed from it
proc q_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}
set points {}
dict for {index members} $chains {
    if {$index == 16} continue
    set best ""
    for {set position 0} {$position < [llength $members]} {incr position} {
        set inst [lindex $members $position]
        set follower [lindex $members [expr {$position + 1}]]
        if {$follower ne "" && [[$follower findITerm D] getNet] eq [[$inst findITerm Q] getNet]} continue
        set x [lindex [$inst getLocation] 0]
        if {$best eq "" || $x > $best_x} { set best $position; set best_x $x }
    }
    lappend points [list $index $best [lindex [[lindex $members $best] getLocation] 1]]
}
set points [lsort -integer -index 2 $points]
set by_y [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_registers]

set record [open $flow_dir/scan_chains.txt w]
set taken 0
set dead_links 0
foreach point $points {
    lassign $point index position
    set members [dict get $chains $index]
    set share [lrange $by_y $taken [expr {$taken + [dict get $shares $index] - 1}]]
    incr taken [llength $share]

    # Rows of 40 um, walked east and west in turn
    set share [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lmap inst $share {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 40.0)}]
        list $band [expr {$band % 2 ? -$x : $x}] $inst
    }]]] { lindex $item 2 }]

    # The follower's scan input, or the gate of the chain's port
    set follower [lindex $members [expr {$position + 1}]]
    set follower_pin [expr {$follower eq "" ? [[$block findInst scan_out_gate_$index] findITerm A] : [$follower findITerm SCD]}]
    set old_net [$follower_pin getNet]
    $follower_pin disconnect

    # Repeaters that carried the old link and now drive nothing go too
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set source [driver $old_net]
        if {$source eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} break
        set cell [$source getInst]
        set next_net [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $old_net
        incr dead_links
        set old_net $next_net
    }

    set source [q_net [lindex $members $position]]
    foreach inst $share {
        [$inst findITerm SCE] connect $scan_enable
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $source
        set source [q_net $inst]
    }
    $follower_pin connect $source
    dict set chains $index [concat [lrange $members 0 $position] $share [lrange $members [expr {$position + 1}] end]]
}
if {$taken != [llength $new_registers]} { error "stitched $taken of [llength $new_registers] new registers" }
foreach index [lsort -integer [dict keys $chains]] {
    set domain [expr {$index == 16 ? "ring_clk" : "clk"}]
    foreach inst [dict get $chains $index] { puts $record "$index $domain [$inst getName]" }
    puts [format "Chain %2d on %-8s %5d registers" $index $domain [llength [dict get $chains $index]]]
}
close $record
puts "Scan: [llength $new_registers] new registers stitched, $dead_links repeaters of old links removed"

# Repair of the new logic, then legal places
# Cells of the base that kept their master and place stay out of the repair
# and are locked for legalizing, so that only new and resized cells move. The
# repair works on placement estimates, and on the whole block it resized
# 24,000 of the base's cells and took out 4,000 of its buffers, undoing what
# the base's rounds on sign-off's parasitics had closed. The held cells'
# nets stay free, because a new cone can load one of them and need a buffer
# on it.
set kept {}
set shielded {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_cells $name] && [dict get $base_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend kept $inst
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend shielded $inst
        }
    }
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -max_passes 10
repair_timing -hold -hold_margin 0.05
foreach inst $shielded { $inst setDoNotTouch 0 }
foreach inst $kept { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement

# Incremental global route of every changed net
set edits [route_edits]
global_route -end_incremental
puts "Global route: $edits"

# Nothing fixed may have moved. A case of this check's own may change the
# design first (R8_CHECK_EDIT).
if {[info exists ::env(R8_CHECK_EDIT)]} { source $::env(R8_CHECK_EDIT) }
if {[fixed_shapes] ne $base_shapes} { error "a macro, a pin or the outline differs from the base" }

write_stage r8_1_update
write_guides $flow_dir/r8_1_update.guide

# Cells added and removed against the base, by kind
set now {}
foreach inst [$block getInsts] { dict set now [$inst getName] [[$inst getMaster] getName] }
set added {}
set gone {}
dict for {name entry} $base_cells {
    if {![dict exists $now $name]} { dict incr gone [lindex $entry 0] }
}
dict for {name master} $now {
    if {![dict exists $base_cells $name]} { dict incr added $master }
}
set summary [open $report_dir/r8_update_summary.txt w]
puts $summary "cells_added [tcl::mathop::+ 0 {*}[dict values $added]]"
puts $summary "cells_removed [tcl::mathop::+ 0 {*}[dict values $gone]]"
puts $summary "cells_changed_in_place [llength $touched]"
puts $summary "registers_added [expr {[dict exists $added sg13g2_sdfrbpq_1] ? [dict get $added sg13g2_sdfrbpq_1] : 0}]"
puts $summary "registers_removed [expr {[dict exists $gone sg13g2_sdfrbpq_1] ? [dict get $gone sg13g2_sdfrbpq_1] : 0}]"
puts $summary "nets_base $base_nets"
puts $summary "nets_now [llength [$block getNets]]"
foreach {name scene kind} {wns_ns slow max hold_slow_ns slow min hold_fast_ns fast min} {
    puts $summary "$name [format %.3f [worst_slack -$kind -scene $scene]]"
}
puts $summary "wall_s [expr {[clock seconds] - $started}]"
close $summary
puts [read [open $report_dir/r8_update_summary.txt]]
