# Read-back of a hand-off netlist, its parasitics and one mode's constraints

set level $::env(READ_LEVEL)
set mode $::env(READ_MODE)
set name eri_$level

# libraries, netlist and parasitics
foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
read_verilog $::env(READ_NETLIST)
link_design $name
puts "cells [llength [get_cells *]]"
read_spef $::env(READ_SPEF)
report_parasitic_annotation

# The root clock gate's enable is tied high, and the test modes hold every gate's test enable
# high. OpenSTA then passes no rising edge through the gate, and leaves the registers behind it
# untimed, so both enables are detached from their nets for this session.
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach port {ENA SE} {
        set pin [get_pins -of_objects $gate -filter "lib_pin_name == $port"]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set detach [expr {$port eq "SE"}]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                set detach 1
            }
        }
        if {$detach} {
            disconnect_pin [get_full_name $net] $pin
            puts "detached [get_full_name $pin]"
        }
    }
}

# The committed constraints need the built trees flagged, and propagate no clock themselves.
puts "constraints begin $::env(READ_SDC)"
if {$::env(READ_COMMITTED) eq "1"} {
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(READ_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(READ_SDC)
}
puts "constraints end"
if {[info exists ::env(READ_WRITE_SDC)]} {
    write_sdc -no_timestamp $::env(READ_WRITE_SDC)
}

# what the constraints leave open
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
puts "clocks [lsort $clocks]"
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks }
puts "check_setup begin"
puts -nonewline $setup_report
puts "check_setup end"

# slack for comparison with the committed constraints
puts [format "result %s %s setup_ps %.2f hold_ps %.2f" $name $mode [worst_slack -max] [worst_slack -min]]
