# Parasitics of a routed stage with the kit's extraction rules, for the
# repair stage on sign-off parasitics and its check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef
read_def $::env(RC_DEF)

# Cut resistances
# The LEF reader leaves the cut layers' RESISTANCE (ohms a cut) unread, so
# each via would count as a short. Take them from the technology LEF.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
foreach line [split [read $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0 }
    if {$layer ne "" && [regexp {^\s+TYPE\s+CUT} $line]} { set cut 1 }
    if {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}
close $tech_lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(RC_SPEF)
