# Lane abstract and timing view of one corner

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage eco

# write views without the input driver, whose delay would enter every arc
set ::views_without_drivers 1
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_wire_values

# Time with the open extractor's parasitics of eco.def, as the top's ECO stage does. ASAP7 has
# one RC set, so the same file serves every corner.
read_spef $::env(FLOW_LANE_SPEF)
report_parasitic_annotation
report_clock_latency -digits 1

file mkdir $build/abstract
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/abstract/eri_lane.lef
}
write_timing_model -library_name eri_lane_$corner $build/abstract/eri_lane_$corner.lib
