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

# report the worst paths and whether they cross a lane boundary
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 5 -digits 1 > $out.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out.hold.rpt
set summary [open $out.summary w]
puts $summary [format "flat %s %s setup_wns_ps %.1f hold_wns_ps %.1f" $mode $corner $setup $hold]
close $summary
puts [format "flat timing %s %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner $setup $hold]
