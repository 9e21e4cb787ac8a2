# Stand-alone constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)
set mode $::env(FLOW_MODE)
set name eri_$level
set sdc $out/${name}_$mode.sdc

# Read the mode on the routed trees with their parasitics, so that each port budget is tied to
# the register clock pin whose arrival is the mean, as in sign-off.
load_stage $stage
read_spef $out/$name.spef
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
write_sdc $sdc.written

# keep the timer's constraints, drop its comments that name tools and library files
set written [open $sdc.written]
set text [open $sdc w]
puts $text "# $name constraints, mode $mode"
puts $text "# Written by write_sdc from the routed database. Times in ps, loads in fF."
while {[gets $written line] >= 0} {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    puts $text $line
}
close $written
close $text
file delete $sdc.written
puts "wrote $sdc"
