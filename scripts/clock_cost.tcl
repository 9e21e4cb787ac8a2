# Clock tree cost of a placed top

source [file join [file dirname [info script]] .. flow common setup.tcl]

set stage $::env(CLOCK_COST_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_mode func
set_wire_values
set_propagated_clock [all_clocks]
foreach side {early late} {
    set_timing_derate -$side 1.0 -cell_delay
    set_timing_derate -$side 1.0 -net_delay
}
estimate_parasitics -placement

# latest arrival of the rising clk edge at a clock pin
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set times {}
    foreach line [split $text \n] {
        if {[string first "(clk ^) r " $line] != 0} continue
        foreach {transition window} [lrange $line 2 end] {
            lassign [split $window :] early late
            if {[string is double -strict $late]} { lappend times $late }
        }
    }
    if {[llength $times] == 0} { return "" }
    tcl::mathfunc::max {*}$times
}

# insertion delay at the top's own flops, spare flops apart
set groups [dict create flops {} spare_flops {}]
set latches [lmap pin [all_registers -clock_pins -level_sensitive] {get_full_name $pin}]
foreach pin [all_registers -rise_clock clk -clock_pins] {
    set name [get_full_name $pin]
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fake* $master] || $master eq "eri_lane" || $name in $latches} { continue }
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} { continue }
    dict lappend groups [expr {[string match spare_* $name] ? "spare_flops" : "flops"}] $arrival
}
foreach group {flops spare_flops} {
    set times [dict get $groups $group]
    if {[llength $times] == 0} {
        puts "clock cost $stage $corner $group: none"
        continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock cost %s %s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
              $stage $corner $group [llength $times] $low $high [expr {$high - $low}]]
}

# tree cells and their power
set buffers 0
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
    if {[string match spare_*_icg [$inst getName]]} { incr gates }
}
puts "clock cost $stage $corner tree: $buffers tree buffers, $gates spare clock gates"
report_power -digits 4
