# West end to hub crossings of the routed top's worst paths

source [file join [file dirname [info script]] .. common setup.tcl]

set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_STRIP_STAGE)] ? $::env(FLOW_STRIP_STAGE) : "eco"}]
set spef [expr {[info exists ::env(FLOW_STRIP_SPEF)] ? $::env(FLOW_STRIP_SPEF) : "$build/eco/after.spef"}]
set path_count [expr {[info exists ::env(FLOW_STRIP_PATHS)] ? $::env(FLOW_STRIP_PATHS) : 2000}]
set shown_count 3
set report_name $build/strip_$mode.rpt

load_stage $stage
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
if {![file exists $spef]} {
    error "strip: no parasitics $spef"
}
read_spef $spef

# regions as the spare stage takes them: the west end ahead of lane 0, the hub between lanes 1 and 2
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eri_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
}
if {[llength $lanes] != 4} {
    error "strip: [llength $lanes] lanes found, 4 expected"
}
set lanes [lsort -real -index 0 $lanes]
set west_end [lindex $lanes 0 0]
set hub_span [list [lindex $lanes 1 1] [lindex $lanes 2 0]]

proc region_of {x} {
    global west_end hub_span
    if {$x < $west_end} { return W }
    if {$x > [lindex $hub_span 0] && $x < [lindex $hub_span 1]} { return H }
    return -
}

# walk each path's cells and count the changes between the west end and the hub
set report [open $report_name w]
proc say {line} {
    global report
    puts $line
    puts $report $line
}
say [format "strip: mode %s, corner SS, parasitics %s, west end below x %.1f um, hub from %.1f to %.1f um" \
         $mode $spef $west_end {*}$hub_span]

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "strip: no timing paths in mode $mode"
}
set spanning 0
set classes [dict create]

# name a path end by its register or pin without bit indices and the synthesis suffix
proc strip_class {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\$_[A-Z0-9_]+_} $name {} name
    return $name
}
set worst_crossings 0
set over {}
set shown 0
foreach path $paths {
    set last ""
    set crossings 0
    set lines {}
    foreach point [$path points] {
        set pin [$point pin]
        if {[$pin is_top_level_port]} {
            set name [get_full_name $pin]
            set port [$block findBTerm $name]
            set box [$port getBBox]
            set x [expr {[$box xMin] / 1000.0}]
            set master port
        } else {
            set inst [$block findInst [get_full_name [get_property $pin instance]]]
            if {$inst eq "NULL"} {
                error "strip: no instance for [get_full_name $pin]"
            }
            set x [expr {[lindex [$inst getLocation] 0] / 1000.0}]
            set master [[$inst getMaster] getName]
        }
        set region [region_of $x]
        if {$region ne "-"} {
            if {$last ne "" && $region ne $last} {
                incr crossings
            }
            set last $region
        }
        lappend lines [format "    %-58s %-22s x %6.1f um %s %8.1f ps" [get_full_name $pin] $master $x $region \
                           [expr {1e12 * [$point arrival]}]]
    }
    set slack [expr {1e12 * [$path slack]}]
    if {$crossings > 0} {
        incr spanning
        if {$shown < $shown_count} {
            say [format "path %s -> %s, slack %.1f ps, %d crossing(s):" [get_full_name [$path startpoint]] \
                     [get_full_name [$path pin]] $slack $crossings]
            foreach line $lines {
                say $line
            }
            incr shown
        }
    }
    set worst_crossings [expr {max($worst_crossings, $crossings)}]
    if {$crossings > 1} {
        set class "[strip_class [get_full_name [$path startpoint]]] -> [strip_class [get_full_name [$path pin]]]"
        dict incr classes $class
        lappend over [format "%s -> %s (%.1f ps, %d crossings)" [get_full_name [$path startpoint]] \
                          [get_full_name [$path pin]] $slack $crossings]
    }
}
say [format "strip: %s: %d paths read, worst slack %.1f ps, %d between the west end and the hub, at most %d crossing(s)" \
         $mode [llength $paths] [expr {1e12 * [[lindex $paths 0] slack]}] $spanning $worst_crossings]
dict for {class count} $classes {
    say "strip: over one crossing: $count path(s) $class"
}
foreach line [lrange $over 0 9] {
    say "strip: over one crossing: $line"
}
if {[llength $over] > 0} {
    say "strip: FAIL: [llength $over] of the paths cross between the west end and the hub more than once"
} else {
    say "strip: PASS"
}
close $report
