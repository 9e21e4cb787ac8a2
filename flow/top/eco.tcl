# Top ECO after routing

set start [clock seconds]
set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. common setup.tcl]

source [file join [file dirname [info script]] .. common eco.tcl]
file mkdir $build/eco

load_stage route
set ::clock_tree_built 1
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $top_routing_layers -clock $clock_routing_bottom-[lindex [split $top_routing_layers -] 1]
set_global_routing_layer_adjustment $top_routing_layers $routing_adjustment

# time the routed top in every sign-off mode and corner
eco_define_scenes
eco_extract before
eco_read_modes
eco_scenes
detailed_route -check_only -output_drc $build/eco/before_drc.rpt
set before [eco_figures before [eco_markers $build/eco/before_drc.rpt]]
set misses [eco_misses before $before]

set snapshot [eco_snapshot]
set changes [dict create added {} removed {} resized {} moved {}]
if {[dict get $misses limits] || [dict get $misses setup] || [dict get $misses hold]} {
    # repair with the extracted wires
    remove_fillers
    global_route -start_incremental
    if {[dict get $misses limits]} {
        repair_design
    }
    if {[dict get $misses setup]} {
        repair_timing -setup -skip_cell_moves -skip_placing_again -setup_margin [expr {max($setup_margin, $eco_setup_guard)}]
    }
    if {[dict get $misses hold]} {
        repair_timing -hold -skip_cell_moves -skip_placing_again -hold_margin [expr {max($hold_margin, $eco_hold_guard)}]
    }
    eco_legalize $snapshot
    set changes [eco_changes $snapshot]
}
eco_say [format "eco cells: %d added, %d removed, %d resized, %d moved" \
             [llength [dict get $changes added]] [llength [dict get $changes removed]] \
             [llength [dict get $changes resized]] [llength [dict get $changes moved]]]

if {[dict size [dict filter $changes script {kind names} {expr {[llength $names] > 0}}]] == 0} {
    # Nothing changed: stop if the routed files miss, else hand them on as they are.
    set left [eco_left $before $misses]
    if {[llength $left]} {
        eco_say "eco misses left after the repair: [join $left {, }]"
        close $eco_report_file
        error "eco: the repair changed no cell and left [join $left {, }] ($build/eco.rpt)"
    }
    file copy -force $build/route.odb $build/eco.odb
    file copy -force $build/route.def $build/eco.def
    eco_say "eco: no cell changed, eco.odb and eco.def are copies of the routed database"
    eco_say [format "eco run time %d s" [expr {[clock seconds] - $start}]]
    close $eco_report_file
    exit
}

# reroute the touched nets
set touched [eco_touched_nets $snapshot $changes]
eco_say [format "eco nets: %d touched, %d wires destroyed" [llength $touched] [eco_destroy_wires $touched]]
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1

# fill, reconnect the supplies, count the markers and save
filler_placement $filler_masters
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/eco/after_drc.rpt
save_stage eco

# time the result as before
eco_extract after
set after [eco_figures after [eco_markers $build/eco/after_drc.rpt]]
set left [eco_left $after [eco_misses after $after]]
if {[llength $left]} {
    eco_say "eco misses left after the repair: [join $left {, }]"
}
eco_say [format "eco run time %d s" [expr {[clock seconds] - $start}]]
close $eco_report_file

# Stop on misses and router markers, so that no consumer reads a layout that the repair did not
# clear.
if {[llength $left]} {
    error "eco: misses left after the repair: [join $left {, }] ($build/eco.rpt)"
}
if {[dict get $after drc] > 0} {
    error "eco: [dict get $after drc] router markers left ($build/eco/after_drc.rpt)"
}
