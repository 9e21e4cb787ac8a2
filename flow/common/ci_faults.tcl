# Broken copies of a placed level, for the checks' own test

source [file join [file dirname [info script]] setup.tcl]

set fault $::env(FLOW_FAULT)
set out $::env(FLOW_FAULT_DIR)
load_stage gpl
set block [ord::get_db_block]

# pick the first macro and the first standard cell
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![info exists macro]} { set macro $inst } elseif {![info exists other]} { set other $inst }
    } elseif {![info exists cell] && ![[$inst getMaster] isEndCap]} {
        set cell $inst
    }
}

switch $fault {
    turned_macro {
        # turn a macro by 90 degrees
        $macro setPlacementStatus PLACED
        $macro setOrient R90
    }
    overlapping_macros {
        # move a second macro onto the first
        $other setPlacementStatus PLACED
        $other setLocation {*}[$macro getLocation]
    }
    unconnected_supply {
        # take a cell off its supply net
        [$cell findITerm VDD] disconnect
    }
    default {
        error "ci_faults: unknown fault $fault"
    }
}
puts "fault $fault written to $out"
write_db $out/gpl.odb
