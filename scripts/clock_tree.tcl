# Clock tree insertion delay and skew

source [file join [file dirname [info script]] .. flow common setup.tcl]

set view $::env(CLOCK_VIEW)
set out $::env(CLOCK_OUT)
if {$view ni {lane top flat}} {
    error "clock tree: unknown view $view"
}
foreach name {CLOCK_TOP_NETLIST CLOCK_LANE_NETLIST CLOCK_TOP_SPEF CLOCK_LANE_SPEF} {
    if {![file exists $::env($name)]} {
        error "clock tree: $name $::env($name) does not exist"
    }
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# link the level, the lane under the top when flat
if {$view eq "lane"} {
    read_verilog $::env(CLOCK_LANE_NETLIST)
    link_design eri_lane
} elseif {$view eq "top"} {
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design eri_top
} else {
    read_lef $platform/lef/$lane_bank_master.lef
    read_liberty $platform/lib/NLDM/$lane_bank_master.lib
    read_verilog $::env(CLOCK_LANE_NETLIST)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design -hier eri_top
}

# constraints of the functional mode on the built trees
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# Take the on-chip derates off, so that every latency is the corner's own and early equals late.
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}

# annotate after the constraints, whose output loads need the parasitics read again
if {$view eq "lane"} {
    read_spef $::env(CLOCK_LANE_SPEF)
} else {
    read_spef $::env(CLOCK_TOP_SPEF)
}
if {$view eq "flat"} {
    foreach lane $lanes {
        read_spef -path $lane $::env(CLOCK_LANE_SPEF)
    }
}
report_parasitic_annotation > $out.annotation.txt
set annotation [read [open $out.annotation.txt]]
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} {
    error "clock tree: no annotation count in the report"
}

# arrival at a pin of one edge of a clock at its source, midway between early and late; the later
# of a rise and a fall at the pin
proc edge_arrival {pin clock mark} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set times {}
    foreach line [split $text \n] {
        if {[string first "($clock $mark) r " $line] != 0} continue
        foreach {transition window} [lrange $line 2 end] {
            lassign [split $window :] early late
            if {[string is double -strict $early] && [string is double -strict $late]} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
    }
    if {[llength $times] == 0} {
        error "clock tree: no arrival of $clock $mark at [get_full_name $pin]"
    }
    return [tcl::mathfunc::max {*}$times]
}

# sort the sinks by clock and kind, each timed at its active edge
# Both clocks have the default waveform, so a falling edge comes half a period after the rising one.
set latches [lmap pin [all_registers -clock_pins -level_sensitive] {get_full_name $pin}]
set groups {}
set stopped_spares 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set seen {}
    foreach edge {rise fall} mark {^ v} offset [list 0.0 $half] {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [get_property [get_property $pin instance] ref_name]
            if {[string match fake* $master]} {
                set kind srams
            } elseif {$master eq "eri_lane"} {
                set kind lane_pins
            } elseif {$name in $latches} {
                set kind latches
            } else {
                set kind flops
            }
            set place [lindex [split $name /] 0]
            if {$view eq "flat" && $place in $lanes} {
                set kind ${place}_$kind
            }
            # A spare flop behind a spare clock gate with its enable tied low gets no clock edge.
            if {[string match spare_* $place] && [catch {edge_arrival $pin $clock $mark} arrival]} {
                incr stopped_spares
                continue
            }
            dict lappend groups [list $clock $kind] [expr {[edge_arrival $pin $clock $mark] - $offset}]
        }
    }
}
set clocks [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]]
if {"clk" ni $clocks} {
    error "clock tree: clk reaches no sink"
}

# Only the top has tck, so the lane must have no such port and the others must clock sinks with it.
if {$view eq "lane"} {
    if {[llength [get_ports -quiet tck]] != 0 || "tck" in $clocks} {
        error "clock tree: the lane has a tck"
    }
} elseif {"tck" ni $clocks} {
    error "clock tree: tck reaches no sink"
}

# write one line per clock and kind of sink, then the clock over all its registers
set figures [open $out.clocks w]
proc write_group {channel clock kind times} {
    global view corner
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $channel [format "clock %s %s %s %s sinks %d min_ps %.1f max_ps %.1f skew_ps %.1f" \
        $view $corner $clock $kind [llength $times] $least $most [expr {$most - $least}]]
}
foreach clock $clocks {
    set registers {}
    foreach key [lsort [dict keys $groups]] {
        lassign $key owner kind
        if {$owner ne $clock} continue
        set times [dict get $groups $key]
        write_group $figures $clock $kind $times
        if {![regexp {srams|lane_pins} $kind]} {
            lappend registers {*}$times
        }
    }
    write_group $figures $clock registers $registers
}
close $figures
puts [read [open $out.clocks]]
puts "clock tree $view $corner: $stopped_spares spare flops behind a tied spare clock gate, left out"

# The lanes' views give their internal latency, so the top's own report can add it.
if {$view eq "top"} {
    report_clock_latency -include_internal_latency -digits 1 > $out.latency.rpt
} else {
    report_clock_latency -digits 1 > $out.latency.rpt
}
puts "clock tree $view $corner: figures in $out.clocks"
