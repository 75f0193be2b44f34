# Synthesis by tools/synth.tcl, writing its operator choices and, given a
# choices file of an earlier run, building the operators as that run did
# Usage: gatesyn tools/synth_like.tcl CHOICES|none OUT_DIR SDC RTL_FILES..

set like_file [lindex $argv 0]
set argv [lrange $argv 1 end]
set choices_out [file join [lindex $argv 0] synth_choices.txt]

rename synthesize synthesize_plain
proc synthesize {args} {
    if {$::like_file ne "none"} { lappend args -like $::like_file }
    synthesize_plain {*}$args
    report_choices > $::choices_out
}

# The shared machine's thread budget wins over the script's count
if {[info exists ::env(THREADS)]} {
    rename set_thread_count set_thread_count_plain
    proc set_thread_count {count} { set_thread_count_plain [expr {min($count, $::env(THREADS))}] }
}

source [file join [file dirname [info script]] synth.tcl]
