# Time borrowed by latches

source [file join [file dirname [info script]] .. flow common setup.tcl]

set mode $::env(BORROW_MODE)
set out $::env(BORROW_OUT)
foreach name {BORROW_NETLIST BORROW_SPEF} {
    if {![file exists $::env($name)]} {
        error "latch borrow: $name $::env($name) does not exist"
    }
}

# the routed level as the sign-off reads it, with its constraints on the built trees
read_verilog $::env(BORROW_NETLIST)
link_design eri_$level
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
read_spef $::env(BORROW_SPEF)

# one path into each latch, with its borrowing
set data [all_registers -level_sensitive -data_pins]
set count [open $out.count w]
puts $count "latches $mode $corner [llength $data]"
close $count
if {[llength $data] > 0} {
    report_checks -path_delay max -to $data -group_path_count [llength $data] -endpoint_path_count 1 -digits 1 > $out.rpt
} else {
    close [open $out.rpt w]
}
puts "latch borrow $level $mode $corner: [llength $data] latch data pins, paths in $out.rpt"
