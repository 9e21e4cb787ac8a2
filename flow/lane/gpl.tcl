# Lane global placement and scan stitching

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage pdn
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

# first placement
global_placement -timing_driven -density $place_density -skip_io

# stitch by location
# Strips run north to south, so chain k of the strips goes from the k-th scan-in pin from the
# west to the k-th scan-out pin from the west.
# The chain count is the width of the lane's scan ports (LANE_CHAINS in the RTL).
set flops [scan_flops]
set scan_inputs [ports_by_x scan_in*]
set scan_outputs [ports_by_x scan_out*]
set lane_chains [llength $scan_inputs]
if {[llength $scan_outputs] != $lane_chains} {
    error "scan: the lane has [llength $scan_inputs] scan inputs and [llength $scan_outputs] outputs"
}
set strips [chain_by_strips $flops $lane_chains]
set chains {}
set lengths {}
for {set index 0} {$index < $lane_chains} {incr index} {
    set members [lindex $strips $index]
    set scan_in [lindex $scan_inputs $index]
    set scan_out [lindex $scan_outputs $index]
    set last_net [link_flops [port_net $scan_in] $members]
    set last [lindex $members end]
    drive_port $scan_out $last_net [inst_x $last] [inst_y $last]
    lappend chains [dict create index $index scan_in $scan_in scan_out $scan_out \
                        flops [lmap flop $members {$flop getName}] inversions [llength $members]]
    lappend lengths [llength $members]
}
write_chains $build/scan_chains.txt $chains
set spread [chain_spread $lengths]
puts [format "scan: %d flops in %d chains of %d to %d, spread %.2f%%" [llength $flops] $lane_chains \
          [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}]]
if {$spread > $chain_balance || [tcl::mathfunc::max {*}$lengths] > $chain_max_length} {
    puts "scan: chains out of balance or too long; the lane needs [expr {int(ceil([llength $flops] / double($chain_max_length)))}] chains or more"
}

# buffer every signal port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair load and fan-out, scan_en included
estimate_parasitics -placement
repair_design -case_ports
global_connect

save_stage gpl
write_verilog $build/gpl.v
