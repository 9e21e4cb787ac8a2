# Weak drivers planted in a copy of the routed lane

# FLOW_BUILD is the demonstration's own folder, which holds a copy of route.odb. The copy is
# overwritten with the planted layout, which the ECO stage then loads as its routed database.
set ::env(FLOW_CORNERS) SS
source [file join [file dirname [info script]] .. common setup.tcl]

set plant_count [expr {[info exists ::env(FLOW_PLANT_COUNT)] ? $::env(FLOW_PLANT_COUNT) : 4}]
set plant_locked [expr {[info exists ::env(FLOW_PLANT_LOCKED)] ? $::env(FLOW_PLANT_LOCKED) : 0}]

load_stage route
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $lane_routing_layers -clock $clock_routing_bottom-[lindex [split $lane_routing_layers -] 1]
set_global_routing_layer_adjustment $lane_routing_layers $routing_adjustment
read_mode func
set_propagated_clock [all_clocks]

# extract the routed metal
proc plant_extract {name} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/plant_$name.spef
    read_spef $build/plant_$name.spef
}
plant_extract before

# list nets that a buffer drives, longest wire first
set candidates {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
            lappend candidates [list [$wire getLength] [$net getName] $inst]
        }
    }
}
set candidates [lsort -index 1 $candidates]
set candidates [lsort -integer -decreasing -index 0 $candidates]

# Swap the drivers of the longest nets to the weakest buffer that the flow may use, in their
# own threshold voltage, and keep a swap only where the driver's slew then passes 340 ps (the
# Liberty limit of 320 ps and a margin for rerouting) and its setup slack in func at SS stays
# over 150 ps. The setup and hold branches of the ECO stage then have no work, and
# repair_design alone acts.
set plant_slew_min 340.0
set plant_slack_min 150.0
set db [ord::get_db]
global_route -start_incremental
set planted {}
foreach candidate $candidates {
    if {[llength $planted] == $plant_count} break
    lassign $candidate length name inst
    set master [$inst getMaster]
    set pin [get_pins [$inst getName]/Y]
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt
    $inst swapMaster [$db findMaster BUFx2_ASAP7_75t_$vt]
    if {[get_property $pin slew_max] < $plant_slew_min || [get_property $pin slack_max] < $plant_slack_min} {
        $inst swapMaster $master
        continue
    }
    lappend planted [list $name $inst [$master getName] $length $slack $slew]
}
if {[llength $planted] < $plant_count} {
    error "eco plant: only [llength $planted] of $plant_count nets fit"
}

# route the swapped drivers' nets again to the new pins
set touched {}
foreach entry $planted {
    foreach iterm [[lindex $entry 1] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/plant_congestion.rpt
detailed_route -output_drc $build/plant_drc.rpt -verbose 1

# Mark the first planted drivers and their nets do-not-touch on request, so that repair cannot
# clear their violations and the ECO stage must stop on them.
foreach entry [lrange $planted 0 [expr {$plant_locked - 1}]] {
    set inst [lindex $entry 1]
    $inst setDoNotTouch true
    [[$inst findITerm Y] getNet] setDoNotTouch true
    puts "plant: [$inst getName] and its net marked do-not-touch"
}

# fill the rows where the smaller cells left room, and save over the copy
filler_placement $filler_masters
global_connect
save_stage route

# report each planted net and the violations that the plant brings
plant_extract after
set list [open $build/planted.txt w]
foreach entry $planted {
    lassign $entry name inst master length slack slew
    set pin [get_pins [$inst getName]/Y]
    set line [format "planted %s driver %s %s -> %s wire_um %.1f slack_ps %.1f -> %.1f slew_ps %.1f -> %.1f" \
                  $name [$inst getName] $master [[$inst getMaster] getName] [expr {double($length) / [$db getDbuPerMicron]}] \
                  $slack [get_property $pin slack_max] $slew [get_property $pin slew_max]]
    puts $line
    puts $list $line
}
close $list
puts [format "plant: %d drivers swapped, slew %d capacitance %d fanout %d in func at SS" [llength $planted] \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
