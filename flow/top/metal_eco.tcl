# Top metal-only ECO on spare cells

set start [clock seconds]
set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common eco.tcl]
file mkdir $build/eco

read_db $::env(FLOW_ECO_BASE)
set ::clock_tree_built 1
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $top_routing_layers -clock $clock_routing_bottom-[lindex [split $top_routing_layers -] 1]
set_global_routing_layer_adjustment $top_routing_layers $routing_adjustment

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    eco_say "eco: FAIL $message"
    incr failures
}

# The spare stage placed a cluster within its reach of every free point; a patch must keep to it.
set spare_file [file join [file dirname [info script]] spare.tcl]
if {![regexp {set spare_reach ([0-9.]+)} [read [open $spare_file]] -> reach_um]} {
    error "eco: no spare_reach in $spare_file"
}
if {[info exists ::env(FLOW_ECO_REACH)]} { set reach_um $::env(FLOW_ECO_REACH) }
set reach [expr {round($reach_um * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
proc target_iterm {text} {
    set slash [string last / $text]
    set inst [[ord::get_db_block] findInst [string range $text 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco: no instance for $text" }
    set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "eco: no pin $text" }
    return $iterm
}

# spares and their use
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { lappend spares $inst }
}
set used {}
proc nearest_spare {function point} {
    global spares used
    set best ""
    foreach inst $spares {
        if {$inst in $used || ![string match ${function}x* [[$inst getMaster] getName]]} continue
        set gap [distance [centre $inst] $point]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}
# free spares of a function, nearest first
proc spares_by_distance {function point} {
    global spares used
    set found {}
    foreach inst $spares {
        if {$inst in $used || ![string match ${function}x* [[$inst getMaster] getName]]} continue
        lappend found [list [distance [centre $inst] $point] $inst]
    }
    lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}
}

# Distance from a point to the nearest pin of a net, where a new load joins its tree. Spares
# wired earlier in this patch count only on the nets that the patch made.
proc net_distance {net point} {
    set best ""
    set own [string match eco_* [$net getName]]
    foreach iterm [$net getITerms] {
        if {!$own && [string match spare_* [[$iterm getInst] getName]]} continue
        set gap [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    return $best
}

# nets of the given names, with the repeated copies the patch made of them
set copies {}
proc nearest_net {names point} {
    global copies
    set best ""
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        if {[driver_of $net] eq ""} continue
        set nets [list $net]
        if {[dict exists $copies $name]} { lappend nets {*}[dict get $copies $name] }
        foreach candidate $nets {
            set gap [net_distance $candidate $point]
            if {$best eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
    }
    if {$best eq ""} { error "eco: no driven net among $names" }
    return $best
}

# a free buffer spare within reach of both a pin of the net and the point
proc repeater_for {net point} {
    global spares used reach
    set best ""
    foreach inst $spares {
        if {$inst in $used || ![string match BUFx* [[$inst getMaster] getName]]} continue
        set gap [expr {max([net_distance $net [centre $inst]], [distance [centre $inst] $point])}]
        if {$gap <= $reach && ($best eq "" || $gap < $best_gap)} {
            set best $inst
            set best_gap $gap
        }
    }
    return $best
}

# Resolve a form's inputs at a spare: a net, or {repeat NET BUFFER} where a buffer spare must
# carry the net into reach. Nothing where neither reaches.
proc resolve_inputs {inputs spare} {
    global outputs reach
    set nets {}
    foreach input $inputs {
        lassign [split $input :] kind value
        if {$kind eq "gate"} {
            lappend nets [dict get $outputs $value]
        } elseif {$kind eq "net"} {
            set net [[ord::get_db_block] findNet $value]
            if {$net eq "NULL"} { error "eco: no net $value" }
            lappend nets $net
        } else {
            set names [split [lindex [split $value /] 0] ,]
            set net [nearest_net $names [centre $spare]]
            if {[net_distance $net [centre $spare]] > $reach} {
                set buffer [repeater_for $net [centre $spare]]
                if {$buffer eq ""} { return "" }
                set net [list repeat $net $buffer]
            }
            lappend nets $net
        }
    }
    return $nets
}

# make the repeaters that a chosen form needs
set repeats 0
proc place_repeaters {nets name} {
    global used copies repeats block
    set result {}
    foreach net $nets {
        if {[llength $net] == 3 && [lindex $net 0] eq "repeat"} {
            lassign $net - source buffer
            lappend used $buffer
            set copy [odb::dbNet_create $block eco_repeat[incr repeats]]
            wire_spare $buffer [list $source] $copy
            dict lappend copies [$source getName] $copy
            eco_say [format "eco repeater for gate %s: %s on %s at (%s, %s) um: %s -> %s" $name \
                         [[$buffer getMaster] getName] [$buffer getName] [um [lindex [centre $buffer] 0]] \
                         [um [lindex [centre $buffer] 1]] [$source getName] [$copy getName]]
            set net $copy
        }
        lappend result $net
    }
    return $result
}

# A spare must lie within reach of the pins it drives and of a pin of each input net.
proc reach_misses {spare points nets} {
    global reach
    set far {}
    foreach point $points {
        if {[distance [centre $spare] $point] > $reach} { lappend far [um [distance [centre $spare] $point]] }
    }
    foreach net $nets {
        if {[llength $net] == 3} continue
        set gap [net_distance $net [centre $spare]]
        if {$gap ne "" && $gap > $reach} { lappend far "[um $gap] to net [$net getName]" }
    }
    join $far {, }
}

# move one pin of a spare off its tie net
proc retie {iterm net} {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
}

# Take the spare's inputs off its tie cell, and wire it in.
proc wire_spare {spare nets output} {
    $spare setDoNotTouch 0
    set input_pins {}
    foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal]} { lappend input_pins $iterm }
    }
    if {[llength $input_pins] != [llength $nets]} {
        error "eco: [llength $nets] inputs for spare [$spare getName] of [llength $input_pins]"
    }
    foreach iterm $input_pins net $nets {
        if {$net eq "-"} continue
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
        $iterm connect $net
    }
    [$spare findITerm Y] connect $output
    $spare setDoNotTouch 1
}

# read the plan
set gates {}
set in [open $::env(FLOW_ECO_PLAN)]
while {[gets $in line] >= 0} {
    if {![regexp {^gate (\S+) (\S+) (.*) -> (\S+) ; ([^|]*)\|?(.*)$} $line -> name function inputs output anchors alternative]} { continue }
    lappend gates [dict create name $name function $function inputs $inputs output $output anchors [string trim $anchors] \
                       alternative [string trim $alternative]]
}
close $in
if {[llength $gates] == 0} { error "eco: the plan $::env(FLOW_ECO_PLAN) holds no gate" }

# record the start, then open the incremental route before any edit
set snapshot [eco_snapshot]
set wire_before {}
foreach net [$block getNets] {
    set wire [$net getWire]
    dict set wire_before [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
}
global_route -start_incremental

# map each gate onto the nearest free spare of its function
set outputs {}
set targets {}
set register_file [open $build/eco_registers.txt w]
foreach gate $gates {
    dict with gate {}
    set missing [lmap input [concat $inputs [lrange $alternative 1 end]] {
        expr {[string match gate:* $input] && ![dict exists $outputs [string range $input 5 end]] ? $input : [continue]}
    }]
    if {[llength $missing]} {
        fail "gate $name takes [join $missing {, }], which found no spare"
        continue
    }
    set points {}
    foreach anchor $anchors { lappend points [centre [[target_iterm $anchor] getInst]] }
    set anchor_point [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
                          [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]

    # An added register takes the nearest free spare flop behind a spare clock gate, within reach
    # of its source and of every pin its output reaches. An inverter spare of the same cluster,
    # its input left on the tie net, drives the gate's enable high, so the tree keeps its cells
    # and sinks.
    if {$function eq "DFFHQN"} {
        set flop ""
        foreach inst $spares {
            if {$inst in $used || ![string match DFFHQNx* [[$inst getMaster] getName]]} continue
            set clock [[$inst findITerm CLK] getNet]
            if {$clock eq "NULL" || ![string match spare_*_gclk [$clock getName]]} continue
            set gap [distance [centre $inst] $anchor_point]
            if {$flop ne "" && $gap >= $flop_gap} continue
            set resolved [resolve_inputs $inputs $inst]
            if {$resolved eq "" || [reach_misses $inst $points $resolved] ne ""} continue
            set flop $inst
            set flop_gap $gap
            set flop_nets $resolved
        }
        if {$flop eq ""} {
            set nearest [nearest_spare DFFHQN $anchor_point]
            fail "no spare in reach of gate $name: the nearest spare flop [expr {$nearest eq "" ? "" : [$nearest getName]}] lies [expr {$nearest eq "" ? "-" : [um [distance [centre $nearest] $anchor_point]]}] um from its pins' centre (reach $reach_um um)"
            continue
        }
        set cluster [lindex [split [$flop getName] _] 1]
        set clock_gate [$block findInst spare_${cluster}_icg]
        set inverter ""
        foreach inst $spares {
            if {$inst ni $used && [string match spare_${cluster}_invx* [$inst getName]]} {
                set inverter $inst
                break
            }
        }
        if {$clock_gate eq "NULL" || $inverter eq ""} {
            fail "no clock gate or free inverter spare in cluster $cluster for gate $name"
            continue
        }
        set nets [place_repeaters $flop_nets $name]
        lappend used $flop $inverter

        # tie the clock gate's enable high
        set enable [odb::dbNet_create $block eco_${cluster}_enable]
        $inverter setDoNotTouch 0
        [$inverter findITerm Y] connect $enable
        $inverter setDoNotTouch 1
        retie [$clock_gate findITerm ENA] $enable
        eco_say [format "eco clock gate %s enabled by INV on %s at (%s, %s) um: %s -> %s" [$clock_gate getName] \
                     [$inverter getName] [um [lindex [centre $inverter] 0]] [um [lindex [centre $inverter] 1]] \
                     [[[$inverter findITerm A] getNet] getName] [$enable getName]]

        # load the flop
        retie [$flop findITerm D] [lindex $nets 0]
        set new_net [odb::dbNet_create $block eco_$name]
        [$flop findITerm QN] connect $new_net
        dict set outputs $name $new_net
        set register [string range $output [string length register:] end]
        puts $register_file "$register [$flop getName]"
        eco_say [format "eco gate %s DFFHQN on %s at (%s, %s) um, %s um from its pins, clock %s: %s -> %s (%s, QN)" \
                     $name [$flop getName] [um [lindex [centre $flop] 0]] [um [lindex [centre $flop] 1]] \
                     [um [distance [centre $flop] $anchor_point]] [[[$flop findITerm CLK] getNet] getName] \
                     [[lindex $nets 0] getName] [$new_net getName] $register]
        continue
    }

    # Try the gate's own function, then its De Morgan form on several masters, each on the nearest
    # free spare that lies within reach of its pins and inputs; an inverter spare on the other
    # polarity comes last.
    set own_pins {}
    for {set index 0} {$index < [llength $inputs]} {incr index} { lappend own_pins $index }
    set forms [list [list $function $inputs $own_pins]]
    if {$function eq "AND2"} {
        # AO22 with its B pins left on the tie net is an AND2
        lappend forms [list AO22 $inputs {0 1 - -}]
    }
    if {$alternative ne ""} {
        set alt_inputs [lrange $alternative 1 end]
        set alt_function [lindex $alternative 0]
        lappend forms [list $alt_function $alt_inputs {0 1}]
        if {$alt_function eq "NOR2"} {
            lappend forms [list AOI21 $alt_inputs {0 0 1}] [list AOI22 $alt_inputs {0 0 1 1}]
        } else {
            lappend forms [list OAI21 $alt_inputs {0 0 1}]
        }
    }
    # A spare farther from the pins' centre than the reach cannot reach all of them.
    set spare ""
    foreach form $forms {
        lassign $form form_function form_inputs form_pins
        foreach candidate [spares_by_distance $form_function $anchor_point] {
            if {[distance [centre $candidate] $anchor_point] > $reach} break
            set resolved [resolve_inputs $form_inputs $candidate]
            if {$resolved eq "" || [reach_misses $candidate $points $resolved] ne ""} continue
            set spare $candidate
            break
        }
        if {$spare eq ""} continue
        set resolved [place_repeaters $resolved $name]
        set nets [lmap index $form_pins {expr {$index eq "-" ? "-" : [lindex $resolved $index]}}]
        set function $form_function
        break
    }

    # A NAND2 spare and an inverter spare behind it stand in for an AND2, where no one-cell form
    # is left in reach.
    if {$spare eq "" && $function eq "AND2"} {
        set nand [nearest_spare NAND2 $anchor_point]
        set resolved [expr {$nand eq "" ? "" : [resolve_inputs $inputs $nand]}]
        if {$resolved ne "" && [reach_misses $nand $points $resolved] eq ""} {
            set inverter [nearest_spare INV [centre $nand]]
            if {$inverter ne "" && [distance [centre $inverter] [centre $nand]] <= $reach
                && [reach_misses $inverter $points {}] eq ""} {
                lappend used $nand
                set between [odb::dbNet_create $block eco_${name}_nand]
                wire_spare $nand [place_repeaters $resolved $name] $between
                eco_say [format "eco gate %s_nand NAND2 on %s at (%s, %s) um: %s -> %s" $name [$nand getName] \
                             [um [lindex [centre $nand] 0]] [um [lindex [centre $nand] 1]] \
                             [join [lmap iterm [$nand getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getNet] getName] : [continue]}}] " "] \
                             [$between getName]]
                set spare $inverter
                set nets [list $between]
                set function NAND2+INV
            }
        }
    }
    if {$spare eq ""} {
        # the gate's own function with an inverter spare where a polarity lies out of reach
        set spare [nearest_spare $function $anchor_point]
        if {$spare eq ""} {
            fail "no free $function spare for gate $name"
            continue
        }
        set nets {}
        foreach input $inputs {
            lassign [split $input :] kind value
            if {$kind ne "pick"} {
                set resolved [resolve_inputs [list $input] $spare]
                if {$resolved eq ""} {
                    lappend nets [nearest_net [split $value ,] [centre $spare]]
                } else {
                    lappend nets [lindex [place_repeaters $resolved $name] 0]
                }
                continue
            }
            lassign [split $value /] wanted inverse
            set net [nearest_net [split $wanted ,] [centre $spare]]
            if {[net_distance $net [centre $spare]] > $reach} {
                set source [nearest_net [split $inverse ,] [centre $spare]]
                set inverter [nearest_spare INV [centre $spare]]
                if {$inverter eq ""} {
                    fail "no free INV spare for gate $name"
                    continue
                }
                lappend used $inverter
                set net [odb::dbNet_create $block eco_${name}_inv]
                set misses [reach_misses $inverter [list [centre $spare]] [list $source]]
                if {$misses ne ""} { fail "no spare in reach of gate ${name}_inv: [$inverter getName] lies $misses um away (reach $reach_um um)" }
                wire_spare $inverter [list $source] $net
                eco_say [format "eco gate %s_inv INV on %s at (%s, %s) um: %s -> %s" $name [$inverter getName] \
                             [um [lindex [centre $inverter] 0]] [um [lindex [centre $inverter] 1]] [$source getName] [$net getName]]
            }
            lappend nets $net
        }
        set misses [reach_misses $spare $points $nets]
        if {$misses ne ""} { fail "no spare in reach of gate $name: [$spare getName] lies $misses um away (reach $reach_um um)" }
    }
    lappend used $spare

    set new_net [odb::dbNet_create $block eco_$name]
    wire_spare $spare $nets $new_net
    if {[string match pin:* $output]} {
        set target [target_iterm [string range $output 4 end]]
        $target disconnect
        $target connect $new_net
        lappend targets "[[$target getInst] getName]/[[$target getMTerm] getName]"
    }
    dict set outputs $name $new_net
    eco_say [format "eco gate %s %s on %s at (%s, %s) um, %s um from its pins: %s -> %s" $name $function \
                 [$spare getName] [um [lindex [centre $spare] 0]] [um [lindex [centre $spare] 1]] \
                 [um [distance [centre $spare] $anchor_point]] \
                 [join [lmap net $nets {expr {$net eq "-" ? [continue] : [$net getName]}}] " "] [expr {[string match pin:* $output] ? [string range $output 4 end] : [$new_net getName]}]]
}

# Give each other cluster's loads of an added register a buffer spare of their own cluster, because
# one spare flop cannot drive 32 gates across the west end within the slew limit.
foreach gate $gates {
    if {[dict get $gate function] ne "DFFHQN" || ![dict exists $outputs [dict get $gate name]]} continue
    set net [dict get $outputs [dict get $gate name]]
    set flop [driver_of $net]
    set home [lindex [split [$flop getName] _] 1]
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cluster [lindex [split [[$iterm getInst] getName] _] 1]
        if {$cluster ne $home} { dict lappend groups $cluster $iterm }
    }
    dict for {cluster iterms} $groups {
        set buffer ""
        foreach type {bufx4 bufx2} {
            foreach inst $spares {
                if {$buffer eq "" && $inst ni $used && [string match spare_${cluster}_${type}_* [$inst getName]]} {
                    set buffer $inst
                }
            }
        }
        if {$buffer eq ""} {
            eco_say "eco: no free buffer spare in cluster $cluster, so [llength $iterms] loads stay on [$net getName]"
            continue
        }
        lappend used $buffer
        set copy [odb::dbNet_create $block [$net getName]_$cluster]
        wire_spare $buffer [list $net] $copy
        foreach iterm $iterms {
            set load [$iterm getInst]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $copy
            $load setDoNotTouch 1
        }
        eco_say [format "eco buffer for gate %s: %s on %s at (%s, %s) um, %s um from the flop: %s -> %s (%d loads)" \
                     [dict get $gate name] [[$buffer getMaster] getName] [$buffer getName] [um [lindex [centre $buffer] 0]] \
                     [um [lindex [centre $buffer] 1]] [um [distance [centre $buffer] [centre $flop]]] [$net getName] \
                     [$copy getName] [llength $iterms]]
    }

    # The flop itself drives one buffer of its own cluster, which takes all its other loads.
    set buffer ""
    foreach inst $spares {
        if {$buffer eq "" && $inst ni $used && [string match spare_${home}_bufx4_* [$inst getName]]} { set buffer $inst }
    }
    if {$buffer eq ""} continue
    lappend used $buffer
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    set copy [odb::dbNet_create $block [$net getName]_$home]
    foreach iterm $iterms {
        set load [$iterm getInst]
        set keep [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $copy
        $load setDoNotTouch $keep
    }
    wire_spare $buffer [list $net] $copy
    eco_say [format "eco buffer for gate %s: %s on %s at (%s, %s) um, %s um from the flop: %s -> %s (%d loads)" \
                 [dict get $gate name] [[$buffer getMaster] getName] [$buffer getName] [um [lindex [centre $buffer] 0]] \
                 [um [lindex [centre $buffer] 1]] [um [distance [centre $buffer] [centre $flop]]] [$net getName] \
                 [$copy getName] [llength $iterms]]
}

close $register_file
if {$failures} {
    close $eco_report_file
    error "eco: $failures gates could not be mapped ($build/eco.rpt)"
}

# A self-test plants a change on a cell outside the spares, or on a pin of a target cell other
# than its target pin, which the check below must catch.
if {[info exists ::env(FLOW_ECO_PLANT_OUTSIDE)]} {
    set planted [$block findInst $::env(FLOW_ECO_PLANT_OUTSIDE)]
    if {$planted eq "NULL"} { error "eco: no instance $::env(FLOW_ECO_PLANT_OUTSIDE) to plant" }
    foreach iterm [$planted getITerms] {
        if {"[$planted getName]/[[$iterm getMTerm] getName]" in $targets} continue
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect [dict get $outputs [lindex [dict keys $outputs] 0]]
            eco_say "eco: planted [$planted getName]/[[$iterm getMTerm] getName] on a patch net"
            break
        }
    }
}

# Only spare cells and the target pins may change: no cell is added, removed, resized or moved.
set changes [eco_changes $snapshot]
foreach kind {added removed resized moved} {
    if {[llength [dict get $changes $kind]]} {
        fail "cells $kind: [lrange [dict get $changes $kind] 0 4]"
    }
}
set before_nets [lindex $snapshot 1]
set rewired {}
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set now [eco_net_pins $net]
    set was [expr {[dict exists $before_nets $name] ? [dict get $before_nets $name] : {}}]
    if {$now eq $was} continue
    lappend touched $net
    foreach pin [concat $now $was] {
        if {($pin in $now) != ($pin in $was)} { dict set rewired $pin 1 }
    }
}

# A target cell may change its target pin alone.
set outside {}
foreach pin [dict keys $rewired] {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {![string match spare_* $inst] && $pin ni $targets} { lappend outside $pin }
}
if {[llength $outside]} { fail "cells outside the spares changed their pins: [lrange $outside 0 4]" }
eco_say [format "eco cells: %d spares used, %d target pins moved to new nets, %d added, %d removed, %d resized, %d moved" \
             [llength $used] [llength $targets] [llength [dict get $changes added]] [llength [dict get $changes removed]] \
             [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
if {$failures} {
    close $eco_report_file
    error "eco: $failures checks failed ($build/eco.rpt)"
}

# reroute the touched nets in metal only
eco_say [format "eco nets: %d touched, %d wires destroyed" [llength $touched] [eco_destroy_wires $touched]]
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -verbose 1
global_connect
detailed_route -check_only -output_drc $build/eco/after_drc.rpt
save_stage eco
write_verilog $build/eco.v

# wire added on the touched nets
set added 0
foreach net $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set was [expr {[dict exists $wire_before [$net getName]] ? [dict get $wire_before [$net getName]] : 0}]
    incr added [expr {$length - $was}]
}
eco_say [format "eco wire: %s um added on the %d touched nets" [um $added] [llength $touched]]

# time the result in every mode and corner, and the paths through each used spare
eco_define_scenes
eco_extract after
eco_read_modes
eco_scenes
set after [eco_figures after [eco_markers $build/eco/after_drc.rpt]]
foreach spare $used {
    set pin [get_pins [$spare getName]/[expr {[string match DFF* [[$spare getMaster] getName]] ? "QN" : "Y"}]]
    # The inverter on a clock gate's enable drives a constant, and no path runs through it.
    set setup ""
    set hold ""
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path ne ""} { set setup [get_property $path slack] }
    set path [lindex [find_timing_paths -through $pin -path_delay min] 0]
    if {$path ne ""} { set hold [get_property $path slack] }
    eco_say [format "eco path through %s: setup %s ps, hold %s ps" [$spare getName] \
                 [expr {$setup eq "" ? "none" : [format %.1f [expr {$setup * 1.0}]]}] \
                 [expr {$hold eq "" ? "none" : [format %.1f [expr {$hold * 1.0}]]}]]
}
if {[dict get $after slew] > 0} { report_check_types -max_slew -violators }
set left [eco_left $after [eco_misses after $after]]
if {[llength $left]} { eco_say "eco misses left: [join $left {, }]" }
eco_say [format "eco run time %d s" [expr {[clock seconds] - $start}]]
close $eco_report_file
if {[llength $left]} { error "eco: misses left: [join $left {, }] ($build/eco.rpt)" }
if {[dict get $after drc] > 0} { error "eco: [dict get $after drc] router markers left ($build/eco/after_drc.rpt)" }
