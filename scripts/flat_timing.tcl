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

# constraints of the mode on the built trees
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]

# annotate the top, then each lane by its path
read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
}
report_parasitic_annotation > $out.annotation.txt
set annotation [read [open $out.annotation.txt]]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
    error "flat timing: no annotation count in the report"
}

# report the worst paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt

# Split the worst slack into paths inside the chip and paths to or from a port. Port budgets are
# referenced to the mean clock arrival of the registers, and here the lanes' registers move that
# mean, so ports are judged by the top's own sign-off and only reported here.
proc worst_split {delay} {
    set internal ""
    set port ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set ends [list [get_property $path startpoint] [get_property $path endpoint]]
        set at_port [expr {[llength [lsearch -all -inline [lmap pin $ends {$pin is_top_level_port}] 1]] > 0}]
        set slack [get_property $path slack]
        if {$at_port} {
            if {$port eq ""} { set port $slack }
        } elseif {$internal eq ""} {
            set internal $slack
        }
        if {$internal ne "" && $port ne ""} break
    }
    if {$internal eq ""} {
        error "flat timing: no path inside the chip among the $delay paths"
    }
    set port [expr {$port eq "" ? "none" : [format %.1f $port]}]
    return [list $internal $port]
}
lassign [worst_split max] setup setup_port
lassign [worst_split min] hold hold_port
report_checks -path_delay max -group_path_count 3 -digits 1 -from [all_registers] -to [all_registers] > $out.setup_internal.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 -from [all_registers] -to [all_registers] > $out.hold_internal.rpt

set summary [open $out.summary w]
puts $summary [format "flat %s %s setup_wns_ps %.1f hold_wns_ps %.1f port_setup_ps %s port_hold_ps %s" \
    $mode $corner $setup $hold $setup_port $hold_port]
close $summary
puts [format "flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps inside; ports %s and %s ps" \
    $mode $corner $setup $hold $setup_port $hold_port]
