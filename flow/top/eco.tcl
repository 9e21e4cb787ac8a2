# Top ECO after routing

set start [clock seconds]
set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. common setup.tcl]

# Hold is repaired where it falls under 10 ps at either corner, up to the flow's margin: without
# it the routed top kept +6.8 ps at FF on scan paths between neighbouring leaves (record r29).
# Setup keeps no guard, since the lockup latches that borrow time hold the top's worst setup
# slack at 0.
set eco_hold_guard 10.0
source [file join [file dirname [info script]] .. common eco.tcl]
file mkdir $build/eco

# The top times its routed metal with the open extractor (extract.tcl), run on a DEF of the
# session's layout, in place of the router's own extraction, which read the long nets from the
# west end to the hub lighter; its log must end with the written file.
set eco_extract_script [file join [file dirname [info script]] .. common extract.tcl]
proc eco_extract {name} {
    global build eco_modes eco_corners eco_extract_script
    set def $build/eco/$name.def
    set spef $build/eco/$name.spef
    set log $build/eco/extract_$name.log
    file delete -force $spef
    write_def $def
    set ::env(FLOW_EXTRACT_DEF) $def
    set ::env(FLOW_EXTRACT_SPEF) $spef
    if {[catch {exec {*}$::env(FLOW_EXTRACT_RUN) $eco_extract_script > $log 2>@1} message]} {
        error "eco: extraction of $name failed ($log): $message"
    }
    set file [open $log]
    set text [read $file]
    close $file
    if {![string match "*extract: wrote $spef*" $text] || ![file exists $spef]} {
        error "eco: extraction of $name wrote no parasitics ($log)"
    }
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            read_spef -corner [eco_scene_name $mode $corner] $spef
        }
    }
    eco_say "eco $name parasitics from the open extractor ($spef)"
}

# Setup into flip-flops and SRAM pins at SS, the lockup latches left out. Below the target the
# stage repairs setup up to it, because the route stage repairs by estimates, with which the
# Boys unit's FMA paths came out of routing at -21 ps (record r29).
set eco_flop_setup_target 60.0
proc eco_flop_setup {tag} {
    global eco_modes
    set latches {}
    foreach pin [all_registers -level_sensitive -data_pins] {
        dict set latches [get_full_name $pin] 1
    }
    set worst 1e30
    foreach mode $eco_modes {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                       -sort_by_slack -scenes [eco_scene_name $mode SS]]
        foreach path $paths {
            if {[dict exists $latches [get_full_name [$path pin]]]} continue
            set slack [expr {1e12 * [$path slack]}]
            if {$slack < $worst} {
                set worst $slack
                set end [get_full_name [$path pin]]
            }
            break
        }
    }
    if {$worst >= 1e30} {
        error "eco: no timed path into a flip-flop or SRAM pin"
    }
    eco_say [format "eco %s flop_setup_SS_ps %.1f at %s" $tag $worst $end]
    return $worst
}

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
set setup_margin_eco [expr {max($setup_margin, $eco_setup_guard)}]
if {[eco_flop_setup before] < $eco_flop_setup_target} {
    dict set misses setup 1
    set setup_margin_eco $eco_flop_setup_target
}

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
        repair_timing -setup -skip_cell_moves -skip_placing_again -setup_margin $setup_margin_eco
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
eco_flop_setup after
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
