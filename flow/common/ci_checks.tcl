# Constraint, macro and supply checks of a placed level

source [file join [file dirname [info script]] setup.tcl]

set mode $::env(FLOW_MODE)
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "gpl"}]
set faults {}

# record every query that finds nothing
# The SDC is read through these wrappers, so a name that matches no object is a fault
# however the command that uses it reacts.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::ci_original_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::ci_original_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}

if {[info exists ::env(FLOW_CHECK_DEF)]} {
    read_def $::env(FLOW_CHECK_DEF)
    link_design $level
} else {
    load_stage $stage
}
read_mode $mode
set_wire_values
estimate_parasitics -placement

# constraints that match nothing
foreach query $empty_queries {
    lappend faults "constraint matches nothing: $query"
}

# unconstrained endpoints, missing port delays, unclocked registers, loops
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    lappend faults "check_setup in mode $mode:\n$setup_report"
}
with_output_to_variable unconstrained { report_checks -unconstrained -format end -group_path_count 10 -path_delay max }
foreach line [split $unconstrained \n] {
    if {[regexp {\(unconstrained\)|unconstrained$} $line]} {
        lappend faults "unconstrained endpoint: [string trim $line]"
    }
}

# macros: placed, inside the core, on the grid, not turned by 90 degrees, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {int(round(0.001 * [$block getDbUnitsPerMicron]))}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend faults "macro $name is not placed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "macro $name is turned by 90 degrees ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend faults "macros $name_a and $name_b overlap"
        }
    }
}

# supplies: every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend faults "[expr {$unconnected - 10}] more supply pins are not connected"
}
# Cells are not yet on rows after global placement, so there only the grid itself is checked.
set grid_scope [expr {$stage eq "gpl" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        lappend faults "power grid $net: $message"
    }
}

if {[llength $faults]} {
    foreach fault $faults { puts "CHECK FAIL: $fault" }
    puts "checks of $level in mode $mode: [llength $faults] faults"
    exit 1
}
puts "checks of $level in mode $mode: clean"
