# ECO after routing

set eco_modes {func shift capture bist}
set eco_corners {SS FF}

# Guard bands widen what counts as a miss: a level's script sets them, and a run may widen them
# through FLOW_ECO_SETUP_GUARD and FLOW_ECO_HOLD_GUARD (ps). A repair aims at the larger of the
# guard band and the flow's own margin.
foreach name {setup_guard hold_guard} {
    if {![info exists eco_$name]} {
        set eco_$name 0.0
    }
    if {[info exists ::env(FLOW_ECO_[string toupper $name])]} {
        set eco_$name $::env(FLOW_ECO_[string toupper $name])
    }
}

# print a line to the log and the stage's report
set eco_report_file [open $build/eco.rpt w]
proc eco_say {line} {
    global eco_report_file
    puts $line
    puts $eco_report_file $line
    flush $eco_report_file
}

# The func mode takes over the session's first scenes, which setup.tcl names SS and FF.
proc eco_scene_name {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# make one timing scene for each sign-off mode and corner
proc eco_define_scenes {} {
    global eco_modes eco_corners platform macro_masters
    foreach mode $eco_modes {
        set_mode $mode
        if {$mode eq "func"} continue
        foreach corner $eco_corners {
            set libs [kit_libs $corner]
            foreach master $macro_masters {
                lappend libs $platform/lib/NLDM/$master.lib
            }
            foreach lib [expr {[info exists ::env(FLOW_EXTRA_LIBS)] ? $::env(FLOW_EXTRA_LIBS) : ""}] {
                lappend libs [string map [list _SS. _$corner.] $lib]
            }
            define_scene [eco_scene_name $mode $corner] -mode $mode -liberty $libs
        }
    }
}

# Extract the routed metal and read the result into every scene by name, because a file read
# once for all corners left the fast corner's hold a few ps off.
proc eco_extract {name} {
    global build platform eco_modes eco_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco/$name.spef
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            read_spef -corner [eco_scene_name $mode $corner] $build/eco/$name.spef
        }
    }
}

# read each mode's constraints with the tree's clocks
proc eco_read_modes {} {
    global eco_modes
    foreach mode $eco_modes {
        set_mode $mode
        read_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# worst slacks, limit violations and router markers
proc eco_figures {tag drc_count} {
    global eco_modes eco_corners
    set figures [dict create drc $drc_count]
    foreach corner $eco_corners {
        dict set figures setup_$corner 1e30
        dict set figures hold_$corner 1e30
    }
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            set scene [eco_scene_name $mode $corner]
            # adding zero turns the -0.0 of a borrowing latch into 0.0
            set setup [expr {[worst_slack -max -scene $scene] + 0.0}]
            set hold [expr {[worst_slack -min -scene $scene] + 0.0}]
            eco_say [format "eco %s %s %s setup_ps %.1f hold_ps %.1f" $tag $mode $corner $setup $hold]
            dict set figures setup_$corner [expr {min([dict get $figures setup_$corner], $setup)}]
            dict set figures hold_$corner [expr {min([dict get $figures hold_$corner], $hold)}]
        }
    }
    dict set figures slew [sta::max_slew_violation_count]
    dict set figures capacitance [sta::max_capacitance_violation_count]
    dict set figures fanout [sta::max_fanout_violation_count]
    dict set figures cells [llength [eco_cells]]
    eco_say [format "eco %s setup_SS_ps %.1f setup_FF_ps %.1f hold_SS_ps %.1f hold_FF_ps %.1f slew %d capacitance %d fanout %d cells %d drc %s" \
                 $tag [dict get $figures setup_SS] [dict get $figures setup_FF] \
                 [dict get $figures hold_SS] [dict get $figures hold_FF] [dict get $figures slew] \
                 [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures cells] $drc_count]
    return $figures
}

# Name the session's scenes and the scene of commands. The repair commands take no scene, and
# repair_design cleared slew misses seen at SS alone with FF as the scene of commands.
proc eco_scenes {} {
    set scenes {}
    foreach scene [get_scenes] {
        lappend scenes "[get_name $scene] ([sta::scene_mode_name $scene])"
    }
    eco_say "eco repair scenes: [join $scenes {, }]; scene of commands [get_name [sta::cmd_scene]]"
}

# limit violations, and whether setup or hold falls under its guard band
proc eco_misses {tag figures} {
    global eco_setup_guard eco_hold_guard
    set limits [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
    set setup [expr {min([dict get $figures setup_SS], [dict get $figures setup_FF]) < $eco_setup_guard}]
    set hold [expr {min([dict get $figures hold_SS], [dict get $figures hold_FF]) < $eco_hold_guard}]
    eco_say [format "eco %s misses: limits %d, setup %s under %.1f ps, hold %s under %.1f ps" $tag $limits \
                 [expr {$setup ? "yes" : "no"}] $eco_setup_guard [expr {$hold ? "yes" : "no"}] $eco_hold_guard]
    dict create limits $limits setup $setup hold $hold
}

# misses of the kinds that the stage repairs, one phrase each
proc eco_left {figures misses} {
    global eco_setup_guard eco_hold_guard
    set left {}
    foreach kind {slew capacitance fanout} {
        if {[dict get $figures $kind] > 0} {
            lappend left "[dict get $figures $kind] $kind violations"
        }
    }
    if {[dict get $misses setup]} {
        lappend left [format "setup under %.1f ps" $eco_setup_guard]
    }
    if {[dict get $misses hold]} {
        lappend left [format "hold under %.1f ps" $eco_hold_guard]
    }
    return $left
}

# Count the router's markers in its report. A line of another form stops the stage, so that a
# changed report can never read as no marker.
proc eco_markers {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {$line ne "" && ![string match "srcs:*" $line] && ![string match "bbox*" $line]} {
            close $file
            error "eco: unread line in $report: $line"
        }
    }
    close $file
    return $count
}

# cells other than fillers
proc eco_cells {} {
    global filler_masters
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $filler_masters} continue
        lappend cells $inst
    }
    return $cells
}

# record each cell's master and place, and each net's pins
proc eco_snapshot {} {
    set cells {}
    foreach inst [eco_cells] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return [list $cells $nets]
}

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# cells added, removed, resized or moved since the snapshot
proc eco_changes {snapshot} {
    set before [lindex $snapshot 0]
    set changes [dict create added {} removed {} resized {} moved {}]
    set now {}
    foreach inst [eco_cells] {
        set name [$inst getName]
        dict set now $name 1
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] master location orient
        if {$master ne [[$inst getMaster] getName]} {
            dict lappend changes resized $name
        } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $now $name]} { dict lappend changes removed $name }
    }
    return $changes
}

# Lock every cell that the repair left alone, so that the legalizer moves only new and resized
# cells, and give each its own status back afterwards.
proc eco_legalize {snapshot} {
    set changes [eco_changes $snapshot]
    set free [concat [dict get $changes added] [dict get $changes resized]]
    set locked {}
    foreach inst [eco_cells] {
        if {[$inst getName] in $free || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# signal nets whose pins changed, or whose cells changed or moved
proc eco_touched_nets {snapshot changes} {
    set block [ord::get_db_block]
    set before [lindex $snapshot 1]
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [eco_net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict values $touched
}

# Destroy the wires of the given nets, so that the incremental global route and the detailed
# router route them afresh.
proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr count
    }
    return $count
}
