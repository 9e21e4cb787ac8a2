# Lane ECO analysis with the open extractor's parasitics

set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. flow common setup.tcl]
if {![file exists $::env(FLOW_LANE_SPEF)]} {
    error "lane eco check: FLOW_LANE_SPEF $::env(FLOW_LANE_SPEF) does not exist"
}

# take the hold guard from the lane's ECO stage, so that both judge misses alike
set stage_script [file join [file dirname [info script]] .. flow lane eco.tcl]
set file [open $stage_script]
set text [read $file]
close $file
if {![regexp -line {^set eco_hold_guard ([0-9.]+)$} $text -> eco_hold_guard]} {
    error "lane eco check: no hold guard in $stage_script"
}
source [file join [file dirname [info script]] .. flow common eco.tcl]
file mkdir $build/eco

# the routed lane set up as its ECO stage sets it up
load_stage route
set ::clock_tree_built 1
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $lane_routing_layers -clock $clock_routing_bottom-[lindex [split $lane_routing_layers -] 1]
set_global_routing_layer_adjustment $lane_routing_layers $routing_adjustment

# time it with the SPEF of eco.def, which is a copy of the routed DEF
eco_define_scenes
foreach mode $eco_modes {
    foreach corner $eco_corners {
        read_spef -corner [eco_scene_name $mode $corner] $::env(FLOW_LANE_SPEF)
    }
}
eco_say "eco check parasitics from the open extractor ($::env(FLOW_LANE_SPEF))"
eco_read_modes
eco_scenes
detailed_route -check_only -output_drc $build/eco/check_drc.rpt
set figures [eco_figures check [eco_markers $build/eco/check_drc.rpt]]
set misses [eco_misses check $figures]

# list the limit violators, if any
if {[dict get $misses limits]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Run the stage's repairs in this session alone and list what they change; nothing is saved.
set snapshot [eco_snapshot]
if {[dict get $misses limits] || [dict get $misses setup] || [dict get $misses hold]} {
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
    set changes [eco_changes $snapshot]
    foreach kind {added removed resized moved} {
        foreach name [dict get $changes $kind] {
            eco_say "eco check would have $kind $name"
        }
    }
} else {
    set changes [dict create added {} removed {} resized {} moved {}]
}
eco_say [format "eco check cells: %d added, %d removed, %d resized, %d moved" \
             [llength [dict get $changes added]] [llength [dict get $changes removed]] \
             [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
close $eco_report_file
