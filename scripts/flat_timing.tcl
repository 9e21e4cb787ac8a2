# Flat timing of the top with its four routed lanes

source [file join [file dirname [info script]] .. flow common setup.tcl]

set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
foreach name {FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_TOP_SPEF FLAT_LANE_SPEF} {
    if {![file exists $::env($name)]} {
        error "flat timing: $name $::env($name) does not exist"
    }
}

# the lane's banks
read_lef $platform/lef/$lane_bank_master.lef
read_liberty $platform/lib/NLDM/$lane_bank_master.lib

# link the top's netlist over the lane's
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier eri_top
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
    if {[llength [get_cells $lane/*]] == 0} {
        error "flat timing: lane $lane has no cells"
    }
}

# annotate the top, then each lane by its path
proc read_parasitics {} {
    global lanes
    read_spef $::env(FLAT_TOP_SPEF)
    foreach lane $lanes {
        read_spef -path $lane $::env(FLAT_LANE_SPEF)
    }
}
read_parasitics

# Cut each lane's clock input while the constraints are read, and restore it after. Port budgets
# count from the mean clock arrival of the registers. The top's sign-off takes that mean over the
# top's own registers, because it sees the lanes as macros, and the cut keeps the lanes' registers
# out of the mean here as well.
set lane_clock_pins {}
foreach lane $lanes {
    set roots {}
    foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            lappend roots [get_full_name $pin]
        }
    }
    if {[llength $roots] == 0} {
        error "flat timing: no clock input inside $lane"
    }
    lappend lane_clock_pins {*}$roots
}
puts "flat timing: lane clock inputs cut while the constraints are read: $lane_clock_pins"
set_disable_timing [get_pins $lane_clock_pins]

# constraints of the mode on the built trees
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]

# note the registers that the port budgets count from
set references {}
foreach clock {clk tck} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "flat timing: the port budgets of $clock have no reference pin"
    }
    set pin [get_full_name [lindex $words $at+1]]
    if {[lsearch -exact $lanes [lindex [split $pin /] 0]] >= 0} {
        error "flat timing: the port budgets of $clock count from $pin inside a lane"
    }
    set latency [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
    lappend references $clock [list $pin $latency]
    puts [format "flat timing: port budgets of %s count from %s at %.1f ps" $clock $pin $latency]
}
unset_disable_timing [get_pins $lane_clock_pins]

# Read the parasitics again, because the loads that the constraints set on the outputs are timed
# wrongly until then.
read_parasitics
report_parasitic_annotation > $out.annotation.txt
set annotation [read [open $out.annotation.txt]]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
    error "flat timing: no annotation count in the report"
}

# report the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -from [all_inputs] > $out.setup_inputs.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -to [all_outputs] > $out.setup_outputs.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -from [all_inputs] > $out.hold_inputs.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -to [all_outputs] > $out.hold_outputs.rpt

# worst slack of the paths inside the chip and of those from or to a port
proc worst_inside {delay} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set ends [list [get_property $path startpoint] [get_property $path endpoint]]
        if {1 ni [lmap pin $ends {$pin is_top_level_port}]} {
            return [get_property $path slack]
        }
    }
    error "flat timing: no path inside the chip among the $delay paths"
}
proc worst_port {delay} {
    set slacks {}
    foreach ends [list [list -from [all_inputs]] [list -to [all_outputs]]] {
        foreach path [find_timing_paths -path_delay $delay {*}$ends -group_path_count 1 -sort_by_slack] {
            lappend slacks [get_property $path slack]
        }
    }
    if {[llength $slacks] == 0} {
        error "flat timing: no $delay path from or to a port"
    }
    return [tcl::mathfunc::min {*}$slacks]
}
set setup [worst_inside max]
set hold [worst_inside min]
set setup_port [worst_port max]
set hold_port [worst_port min]
report_checks -path_delay max -group_path_count 3 -digits 1 -from [all_registers] -to [all_registers] > $out.setup_internal.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -from [all_registers] -to [all_registers] > $out.hold_internal.rpt

set summary [open $out.summary w]
puts $summary [format "flat %s %s setup_ps %.1f hold_ps %.1f port_setup_ps %.1f port_hold_ps %.1f clk_reference %s clk_reference_ps %.1f tck_reference %s tck_reference_ps %.1f" \
    $mode $corner $setup $hold $setup_port $hold_port {*}[dict get $references clk] {*}[dict get $references tck]]
close $summary
puts [format "flat timing %s %s: setup %.1f ps and hold %.1f ps inside; ports %.1f ps and %.1f ps" \
    $mode $corner $setup $hold $setup_port $hold_port]
