# Hand-off views of the routed block, one corner a session

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set stage $::env(VIEWS_STAGE)

set_thread_count $::env(THREADS)

# Abstract and netlist
# Neither needs timing, so this session reads no Liberty.
if {$view eq "abstract"} {
    read_db $::env(FLOW_DIR)/$stage.odb
    set block [ord::get_db_block]

    # Pins stay on the routing layers and the supply straps of TopMetal1,
    # everything else on a layer in use is closed off.
    write_abstract_lef -bloat_occupied_layers $views_dir/lazarette_jd.lef

    # Abstract read back against the layout
    read_lef -library $views_dir/lazarette_jd.lef
    set abstract [[ord::get_db] findMaster lazarette_jd]
    if {$abstract eq "NULL"} { error "the abstract holds no macro lazarette_jd" }
    set die [$block getDieArea]
    set die_size [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    set abstract_size [list [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]]]
    if {$abstract_size ne $die_size} { error "abstract size $abstract_size differs from the die $die_size" }
    set ports [lsort [lmap term [$block getBTerms] { $term getName }]]
    set pins [lsort [lmap term [$abstract getMTerms] { $term getName }]]
    if {$pins ne $ports} { error "abstract pins differ from the ports: [llength $pins] pins, [llength $ports] ports" }
    foreach supply {VDD VSS} {
        set layers {}
        foreach mpin [[$abstract findMTerm $supply] getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
        if {[lsort -unique $layers] ne "TopMetal1"} { error "$supply pin shapes on [lsort -unique $layers], not TopMetal1 alone" }
        puts "abstract $supply: [llength $layers] shapes on TopMetal1"
    }
    puts "abstract: [llength $pins] pins, every port of the block, size $abstract_size um"

    # Fillers carry no logic and only crowd the netlist
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] eq "CORE_SPACER"} { lappend fillers [$master getName] }
        }
    }
    write_verilog -remove_cells $fillers $views_dir/lazarette_jd.v
    puts "netlist written without [llength $fillers] filler masters: $fillers"
    exit
}

# Check of the timing views
# A fresh session reads the three models back, holds their pins to the
# abstract, and times clk to llr_data through each from the clock pin.
if {$view eq "check"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef -library $views_dir/lazarette_jd.lef
    set pins [lmap term [[[ord::get_db] findMaster lazarette_jd] getMTerms] { $term getName }]
    set pins [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]]

    set corner_names {slow typ fast}
    foreach corner $corner_names {
        read_liberty $views_dir/lazarette_jd_$corner.lib
        set cell [get_lib_cells -quiet lazarette_jd_$corner/lazarette_jd]
        if {$cell eq ""} { error "lazarette_jd_$corner.lib holds no cell lazarette_jd" }
        set lib_pins [lsort [lmap pin [get_lib_pins lazarette_jd_$corner/lazarette_jd/*] { get_name $pin }]]
        if {$lib_pins ne $pins} { error "lazarette_jd_$corner.lib: [llength $lib_pins] pins against [llength $pins] in the abstract" }
    }

    set wrapper $::env(VIEWS_WORK)/views_check.v
    set out [open $wrapper w]
    puts $out "module views_check (input clk, output \[63:0\] llr_data);"
    puts $out "  lazarette_jd block (.clk(clk), .llr_data(llr_data));"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design views_check
    foreach corner $corner_names { define_scene $corner -liberty lazarette_jd_$corner }

    create_clock -name clk -period 7.8125 [get_ports clk]
    set_propagated_clock [get_clocks clk]
    set_output_delay 0 -clock clk [get_ports llr_data*]
    set_load 0.04 [get_ports llr_data*]

    set delays {}
    foreach corner $corner_names {
        set end [lindex [find_timing_paths -path_delay max -scenes $corner -to [get_ports llr_data*]] 0]
        if {$end eq ""} { error "no path from clk to llr_data at the $corner corner" }
        lappend delays [sta::time_sta_ui [$end data_arrival_time]]
        puts [format "clk to llr_data, %s corner: %.3f ns at %s" $corner [lindex $delays end] [get_full_name [get_property $end endpoint]]]
    }
    lassign $delays slow typ fast
    if {!($slow > $typ && $typ > $fast)} { error "clk to llr_data is not slowest at slow and fastest at fast: $delays" }
    puts "timing views: [llength $pins] pins each, clk to llr_data in the order slow, typ, fast"
    exit
}

# Timing views
# Each corner is written in a session with that corner's libraries alone. With
# several corners loaded, the fast model takes the slow clock-to-output delay.
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $view]} {
    error "unknown view $view: abstract, slow, typ, fast or check"
}
lassign [dict get $corners $view] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
read_db $::env(FLOW_DIR)/$stage.odb
source $platform/setRC.tcl

# Parasitics
# The constraints are read after the parasitics, because the port delays refer
# to the mean clock arrival of the extracted tree.
set spef $views_dir/lazarette_jd_$view.spef
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $spef
read_spef $spef

# Functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# Timing model
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name lazarette_jd_$view -cell_name lazarette_jd $views_dir/lazarette_jd_$view.lib

