# Parasitics of a routed level from its DEF
#
# The top's ECO stage and the lane's views time with this extraction, because the router's own one
# read the long, buffered nets from the slave at the west end to the hub 3 to 5% lighter in
# capacitance, and the grid SRAM's address paths about 45 ps faster (record r29). The kit's
# technology LEF gives the cut layers no resistance, so they take the values of the kit's wire
# estimate (setRC.tcl, in kilohms), which the extraction then counts for each via.

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$::env(FLOW_LEVEL) eq "lane"} {
    set macro_masters [list $lane_bank_master]
} else {
    set macro_masters [list $top_grid_master $top_fifo_master]
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}] {
    read_lef $lef
}
read_def $::env(FLOW_EXTRACT_DEF)

# cut resistances from the wire estimate; a line of another form stops the script
set tech [ord::get_db_tech]
set cuts 0
set rc [open $platform/setRC.tcl]
while {[gets $rc line] >= 0} {
    if {![string match "*-via*" $line]} continue
    if {![regexp {^\s*set_layer_rc\s+-via\s+(V[0-9])\s+-resistance\s+([0-9.eE+-]+)\s*$} $line -> cut kilohms]} {
        error "extract: unread line in $platform/setRC.tcl: $line"
    }
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
        error "extract: no layer $cut in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "extract: cut layer %s %.1f ohm" $cut [expr {$kilohms * 1000.0}]]
    incr cuts
}
close $rc
if {$cuts == 0} {
    error "extract: no cut resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "extract: wrote $::env(FLOW_EXTRACT_SPEF)"
