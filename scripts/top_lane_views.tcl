# Top timing with a set of lane views

set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. flow common setup.tcl]
foreach name {VIEWS_TOP_DB VIEWS_TOP_SPEF} {
    if {![file exists $::env($name)]} {
        error "top lane views: $name $::env($name) does not exist"
    }
}

# The ECO stage's scenes and figures, so that the lines read as the top's eco.rpt does; they go to
# the run's own folder.
source [file join [file dirname [info script]] .. flow common eco.tcl]
eco_say "views $::env(FLOW_EXTRA_LIBS)"

# the routed top as its ECO stage timed it
read_db $::env(VIEWS_TOP_DB)
set ::clock_tree_built 1
set_wire_values
eco_define_scenes
foreach mode $eco_modes {
    foreach corner $eco_corners {
        read_spef -corner [eco_scene_name $mode $corner] $::env(VIEWS_TOP_SPEF)
    }
}
eco_read_modes
eco_figures views 0

# worst slack of the first path in a list whose end passes a filter, or none
proc first_slack {paths filter} {
    foreach path $paths {
        set end [get_full_name [$path pin]]
        if {![{*}$filter $end]} continue
        return [list [format %.1f [expr {1e12 * [$path slack]}]] $end]
    }
    return {none -}
}

set latches {}
foreach pin [all_registers -level_sensitive -data_pins] {
    dict set latches [get_full_name $pin] 1
}
proc not_latch {end} {
    expr {![dict exists $::latches $end]}
}
proc any_end {end} {
    return 1
}

# Setup into flip-flops and SRAM pins leaves the borrowing latches out, whose slack reads 0. The
# lane's own pins are endpoints of paths into a lane, and its clock pin starts the paths out of one.
set lane_pins [get_pins u_lane*/*]
set lane_clocks [get_pins u_lane*/clk]
foreach mode $eco_modes {
    foreach corner $eco_corners {
        set scene [eco_scene_name $mode $corner]
        set common [list -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack -scenes $scene]
        set flop [first_slack [find_timing_paths -path_delay max {*}$common] not_latch]
        set into_max [first_slack [find_timing_paths -path_delay max -to $lane_pins {*}$common] any_end]
        set into_min [first_slack [find_timing_paths -path_delay min -to $lane_pins {*}$common] any_end]
        set from_max [first_slack [find_timing_paths -path_delay max -from $lane_clocks {*}$common] not_latch]
        set from_min [first_slack [find_timing_paths -path_delay min -from $lane_clocks {*}$common] any_end]
        eco_say "views $mode $corner flop_setup_ps [lindex $flop 0] at [lindex $flop 1]"
        eco_say "views $mode $corner into_lane setup_ps [lindex $into_max 0] at [lindex $into_max 1] hold_ps [lindex $into_min 0] at [lindex $into_min 1]"
        eco_say "views $mode $corner from_lane setup_ps [lindex $from_max 0] at [lindex $from_max 1] hold_ps [lindex $from_min 0] at [lindex $from_min 1]"
    }
}
close $eco_report_file
