# Placed timing of one mode at the slow corner

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "dpl"}]

load_stage $stage
read_mode $mode
set_wire_values
estimate_parasitics -placement

# report slack, the worst paths and their depth
set report $build/timing_$mode.txt
set setup [worst_slack -max]
set hold [worst_slack -min]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -format full -fields {fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -format full -digits 1 >> $report

set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
set depth 0
set start ""
set end ""
if {$path ne ""} {
    set start [get_full_name [$path startpoint]]
    set end [get_full_name [$path pin]]
    foreach point [$path points] {
        set pin [$point pin]
        if {[$pin is_driver] && ![$pin is_top_level_port]} { incr depth }
    }
}
# Lockup latches borrow time and show zero slack, so give the worst path into a flip-flop too;
# path slack comes in seconds
set flop_paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
                    -to [all_registers -edge_triggered -data_pins]]
set flop_setup [expr {[llength $flop_paths] ? 1e12 * [[lindex $flop_paths 0] slack] : "nan"}]

set summary [open $build/timing_$mode.summary w]
puts $summary [format "%s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f flop_wns_ps %.1f levels %d from %s to %s" \
                   $level $mode $setup $tns $hold $flop_setup [expr {max($depth - 1, 0)}] $start $end]
close $summary
puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps; worst path %d levels from %s to %s" \
          $level $mode $setup $tns $hold [expr {max($depth - 1, 0)}] $start $end]

# group the failing endpoints by register, bits folded, with each group's worst path
set groups {}
foreach end_path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set end [regsub -all {\[[0-9]+\]} [get_full_name [$end_path pin]] {[*]}]
    set end [regsub {/[A-Za-z_]+$} $end {}]
    set slack [$end_path slack]
    if {![dict exists $groups $end] || $slack < [lindex [dict get $groups $end] 1]} {
        set levels 0
        foreach point [$end_path points] {
            set pin [$point pin]
            if {[$pin is_driver] && ![$pin is_top_level_port]} { incr levels }
        }
        set count [expr {[dict exists $groups $end] ? [lindex [dict get $groups $end] 0] : 0}]
        dict set groups $end [list $count $slack [get_full_name [$end_path startpoint]] [expr {max($levels - 1, 0)}]]
    }
    dict set groups $end [lreplace [dict get $groups $end] 0 0 [expr {[lindex [dict get $groups $end] 0] + 1}]]
}
set out [open $build/timing_${mode}_groups.txt w]
puts $out [format "%-8s %10s %6s  %-60s %s" endpoints worst_ps levels endpoint worst_start]
foreach {end entry} [lsort -stride 2 -real -index {1 1} $groups] {
    lassign $entry count slack start levels
    puts $out [format "%-8d %10.1f %6d  %-60s %s" $count [sta::time_sta_ui $slack] $levels $end $start]
}
close $out
