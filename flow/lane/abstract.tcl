# Lane abstract and timing view of one corner

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage eco

# write views without the input driver, whose delay would enter every arc
set ::views_without_drivers 1
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_wire_values
# Extraction reaches the timer only with -for_timing; without it the views carried no wire
# delay, and the clock-to-output arcs read 95 ps short at SS.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_clock_latency -digits 1

file mkdir $build/abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/eri_lane.lef
}
write_timing_model -library_name eri_lane_$corner $build/abstract/eri_lane_$corner.lib
