# Lane abstract and timing view of one corner

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage dpl
set ::views_without_drivers 1
read_mode flow
set_wire_values
estimate_parasitics -placement

file mkdir $build/abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/eri_lane.lef
}
write_timing_model -library_name eri_lane_$corner $build/abstract/eri_lane_$corner.lib
