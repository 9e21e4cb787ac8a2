# Top routing

# time the slow and the fast corner together
set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage cts
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $dont_use_cells

# keep signals and the tree on M7 and below; M8 and M9 carry power
set_routing_layers -signal $top_routing_layers -clock $clock_routing_bottom-[lindex [split $top_routing_layers -] 1]
set_global_routing_layer_adjustment $top_routing_layers $routing_adjustment
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

# repair with global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
# The top repairs setup with 50 ps in hand, because its Boys FMA paths and the slave's response
# lost 20 to 40 ps between the estimates and the extracted layout (record r31).
set top_setup_margin 50
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_incremental.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage grt

# fill the rows, then route
filler_placement $filler_masters
global_connect
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_placement -verbose
save_stage route
