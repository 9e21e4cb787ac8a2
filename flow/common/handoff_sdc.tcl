# Stand-alone constraints of one mode

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)
set mode $::env(FLOW_MODE)
set name eri_$level
set sdc $out/${name}_$mode.sdc
set constraints [file normalize $::env(FLOW_SDC)]
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups}

# note the line of every exception that the mode runs
set exception_lines {}
proc note_exception {command operation} {
    for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
        set frame [info frame $depth]
        if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::constraints} {
            lappend ::exception_lines [list [lindex $command 0] [dict get $frame line]]
            return
        }
    }
}
foreach command $exception_commands {
    if {[llength [info commands $command]]} {
        trace add execution $command enter note_exception
    }
}

# Read the mode on the routed trees with their parasitics, so that each port budget is tied to
# the register clock pin whose arrival is the mean, as in sign-off. The constraints are sourced
# rather than read with read_sdc, which gives no line numbers to the traces above.
load_stage $stage
read_spef $out/$name.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $constraints
set_propagated_clock [all_clocks]
write_sdc $sdc.written

# the comment block above a line, and the one above the branch that holds it
proc reason_above {lines line} {
    set index [expr {$line - 2}]
    while {$index >= 0 && ![string match "#*" [string trim [lindex $lines $index]]]} {
        if {[string trim [lindex $lines $index]] eq ""} {
            return {}
        }
        incr index -1
    }
    set block {}
    while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
        set block [linsert $block 0 [string trim [lindex $lines $index]]]
        incr index -1
    }
    if {$index >= 0 && [regexp {^(\s*)(if|\}\s*elseif|\}\s*else)\M.*\{\s*$} [lindex $lines $index] - indent]} {
        while {$index > 0 && ![regexp "^${indent}if\\M" [lindex $lines $index]]} {
            incr index -1
        }
        set block [concat [reason_above $lines [expr {$index + 1}]] $block]
    }
    return $block
}

# gather each command's reasons, each block once
set lines [split [read [open $constraints]] \n]
set reasons {}
set given {}
foreach entry $exception_lines {
    lassign $entry command line
    set block [reason_above $lines $line]
    if {$block eq ""} {
        error "handoff: $command on line $line of $constraints has no comment above it"
    }
    if {$block in $given} continue
    lappend given $block
    dict lappend reasons $command $block
}

# keep the timer's constraints with the reasons above each kind of exception, and drop the
# timer's comments that name tools and library files
set written [open $sdc.written]
set text [open $sdc w]
puts $text "# $name constraints, mode $mode"
puts $text "# Written by write_sdc from the routed database, with the reasons for the exceptions taken"
puts $text "# from the project's constraints. Times in ps, loads in fF."
while {[gets $written line] >= 0} {
    if {[regexp {^# (generated-by|libraries):} $line]} continue
    set command [lindex [split $line] 0]
    if {[dict exists $reasons $command]} {
        foreach block [dict get $reasons $command] {
            puts $text [join $block \n]
        }
        dict unset reasons $command
    }
    puts $text $line
}
close $written
close $text
file delete $sdc.written
if {[dict size $reasons]} {
    error "handoff: $sdc holds no [dict keys $reasons] for its reasons"
}
puts "wrote $sdc"
