# Top global placement and scan stitching

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage pdn
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

# first placement
global_placement -timing_driven -density $place_density -skip_io

# hold the hub's registers at the hub
# The grid request's second register and the hub's BIST engines take logic at the hub and feed
# the west end, or the reverse. Placed by wire length alone, some of their cells stood at the west
# end, and their paths then crossed the die twice in one cycle. Detailed placement legalizes them
# where they are moved to, at the nearer edge of the hub.
set lane_spans {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq "eri_lane"} {
        set box [$inst getBBox]
        lappend lane_spans [list [$box xMin] [$box xMax]]
    }
}
set lane_spans [lsort -integer -index 0 $lane_spans]
set hub_low [expr {[lindex $lane_spans 1 1] + [ord::microns_to_dbu 2.0]}]
set hub_high [expr {[lindex $lane_spans 2 0] - [ord::microns_to_dbu 2.0]}]
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match {grid_hub_*} $name] && ![string match {u_grid_bist.*} $name] && ![string match {u_fifo_bist.*} $name]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$x < $hub_low} {
        $inst setLocation $hub_low $y
        incr moved
    } elseif {$x > $hub_high} {
        $inst setLocation $hub_high $y
        incr moved
    }
}
puts "hub cells: $moved of the grid request register and the hub engines moved into the hub"

# lane chains, as the lane's stitching wrote them
set lane_chain_list {}
set in [open $::env(FLOW_LANE_CHAINS)]
while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "chain"} {
        lassign $line - index scan_in scan_out length inversions
        lappend lane_chain_list [dict create index $index scan_in $scan_in scan_out $scan_out length $length inversions $inversions]
    }
}
close $in
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eri_lane"] {get_full_name $cell}]]
set lane_chain_count [llength $lane_chain_list]
set top_chains [llength [lsearch -all -glob [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in*}]]
if {[llength $lanes] * $lane_chain_count != $top_chains} {
    error "scan: [llength $lanes] lanes of $lane_chain_count chains do not make $top_chains top chains"
}

# top flops by clock; tck flops form a segment of their own, falling-edge flops last
proc scan_cells_of {registers} {
    set names {}
    foreach cell $registers {
        if {[string match SDF* [get_property $cell ref_name]]} { lappend names [get_full_name $cell] }
    }
    lmap name [lsort -unique $names] { [block] findInst $name }
}
set tck_rising [scan_cells_of [all_registers -cells -rise_clock tck]]
set tck_falling [scan_cells_of [all_registers -cells -fall_clock tck]]
set tck_flops [concat [lindex [chain_by_strips $tck_rising 1] 0] [lindex [chain_by_strips $tck_falling 1] 0]]
set tck_names [lmap flop $tck_flops {$flop getName}]
set clk_flops {}
foreach flop [scan_flops] {
    if {[$flop getName] ni $tck_names} { lappend clk_flops $flop }
}

# split the tck flops into as few pieces as keep every chain within the balance
# A single tck segment longer than the other top segments would leave its chain over the others.
set lane_total 0
foreach chain $lane_chain_list { incr lane_total [dict get $chain length] }
set top_flops [expr {[llength $clk_flops] + [llength $tck_flops]}]
set piece_count [expr {[llength $tck_flops] ? int(ceil([llength $tck_flops] / max(1.0, double($top_flops) / $top_chains))) : 0}]
set tck_pieces {}
for {set piece 0} {$piece < $piece_count} {incr piece} {
    set first [expr {$piece * [llength $tck_flops] / $piece_count}]
    set last [expr {($piece + 1) * [llength $tck_flops] / $piece_count - 1}]
    lappend tck_pieces [lrange $tck_flops $first $last]
}

# segment sizes that make every chain the same length, lane chain included
set all [expr {$top_flops + [llength $lanes] * $lane_total}]
set sizes {}
for {set index 0} {$index < $top_chains} {incr index} {
    set lane_chain [lindex $lane_chain_list [expr {$index % $lane_chain_count}]]
    set target [expr {($index + 1) * $all / $top_chains - $index * $all / $top_chains}]
    set size [expr {$target - [dict get $lane_chain length] - [llength [lindex $tck_pieces $index]]}]
    lappend sizes [expr {max($size, 0)}]
}
set shortfall [expr {[llength $clk_flops] - [tcl::mathop::+ {*}$sizes]}]
for {set index 0} {$shortfall != 0} {set index [expr {($index + 1) % $top_chains}]} {
    set step [expr {$shortfall > 0 ? 1 : -1}]
    if {[lindex $sizes $index] + $step >= 0} {
        lset sizes $index [expr {[lindex $sizes $index] + $step}]
        set shortfall [expr {$shortfall - $step}]
    }
}

# cut the clk flops into segments in strips from west to east, each walked north to south
set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $clk_flops]
set segments {}
set start 0
foreach size $sizes {
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    lappend segments [lindex [chain_by_strips $strip 1] 0]
    incr start $size
}

proc pin_place {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    list [$box xCenter] [$box yCenter]
}

# A lockup latch is open while its clock is low, so it holds the last flop's data for half a
# cycle and the next segment still sees it after a skewed edge.
proc lockup {name clock_net from_net x y {to_net ""}} {
    global lockup_master
    set latch [new_cell $lockup_master $name $x $y]
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm D] connect $from_net
    if {$to_net eq ""} { return [pin_net $latch Q] }
    [$latch findITerm Q] connect $to_net
    return $to_net
}

# Move a lane pin onto a new net, and remove the tie cell that held it
proc rewire_lane_pin {lane pin net} {
    set iterm [$lane findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$old ne "NULL"} {
        set loads 0
        set drivers {}
        foreach other [$old getITerms] {
            if {[$other isOutputSignal]} { lappend drivers $other } else { incr loads }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach driver $drivers {
                set inst [$driver getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
            odb::dbNet_destroy $old
        }
    }
    if {$net ne ""} { $iterm connect $net }
}

# A synchronizer's first stage may feed only its second stage, so no segment ends on one ahead
# of a lockup latch: swap it with the nearest flop before it.
proc end_off_first_stage {flops} {
    set last [expr {[llength $flops] - 1}]
    if {$last < 0 || ![string match {*.meta*} [[lindex $flops end] getName]]} {
        return $flops
    }
    for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
        if {![string match {*.meta*} [[lindex $flops $k] getName]]} {
            set moved [lindex $flops $k]
            set flops [lreplace $flops $k $k [lindex $flops end]]
            return [lreplace $flops end end $moved]
        }
    }
    error "scan: a segment holds only synchronizer first stages"
}
set segments [lmap segment $segments {end_off_first_stage $segment}]
set tck_pieces [lmap piece $tck_pieces {end_off_first_stage $piece}]

# stitch: top segment, lockup, lane chain, lockup, scan_out
set clk_net [port_net clk]
set tck_net [port_net tck]
set chains {}
set lengths {}
for {set index 0} {$index < $top_chains} {incr index} {
    set lane [[block] findInst [lindex $lanes [expr {$index / $lane_chain_count}]]]
    set lane_chain [lindex $lane_chain_list [expr {$index % $lane_chain_count}]]
    set members [lindex $segments $index]
    set net [link_flops [port_net "scan_in\[$index\]"] $members]
    set parts [lmap flop $members {$flop getName}]
    lassign [pin_place $lane [dict get $lane_chain scan_in]] x y

    set piece [lindex $tck_pieces $index]
    if {[llength $piece] > 0} {
        lassign [pin_place [lindex $piece 0] SI] tx ty
        set net [lockup scan_lockup_${index}_tck_in $clk_net $net $tx $ty]
        set net [link_flops $net $piece]
        lappend parts {*}[lmap flop $piece {$flop getName}]
        lassign [pin_place [lindex $piece end] QN] tx ty
        set net [lockup scan_lockup_${index}_tck_out $tck_net $net $tx $ty]
    } else {
        set net [lockup scan_lockup_${index}_in $clk_net $net $x $y]
    }
    rewire_lane_pin $lane [dict get $lane_chain scan_in] $net

    set lane_out [odb::dbNet_create [block] "scan_lane_${index}_out"]
    rewire_lane_pin $lane [dict get $lane_chain scan_out] $lane_out
    # The second lockup stands at the scan-out pin: the long way from the lane is then timed
    # into a latch that closes a full cycle after launch, and the latch drives a short wire.
    set pin_box [[[block] findBTerm "scan_out\[$index\]"] getBBox]
    lockup scan_lockup_${index}_out $clk_net $lane_out [$pin_box xCenter] [$pin_box yCenter] \
        [release_output "scan_out\[$index\]"]

    set length [expr {[llength $members] + [llength $piece] + [dict get $lane_chain length]}]
    lappend chains [dict create index $index scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" length $length \
                        flops [concat $parts [list "[$lane getName]:chain[dict get $lane_chain index]"]] \
                        inversions [expr {$length}]]
    lappend lengths $length
}

write_chains $build/scan_chains.txt $chains
set spread [chain_spread $lengths]
puts [format "scan: %d top flops (%d on tck, in %d segments) and %d lane chains in %d chains of %d to %d, spread %.2f%%" \
          $top_flops [llength $tck_flops] $piece_count \
          [expr {[llength $lanes] * $lane_chain_count}] $top_chains \
          [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [expr {100 * $spread}]]

set longest [tcl::mathfunc::max {*}$lengths]
if {$spread > $chain_balance || $longest > $chain_max_length} {
    set needed [expr {int(ceil(double($all) / $chain_max_length / [llength $lanes]))}]
    puts "scan: chains out of balance or over $chain_max_length flops; LANE_CHAINS must be $needed or more"
}

# buffer every signal port, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# repair load and fan-out, scan_en included
estimate_parasitics -placement
repair_design -case_ports
global_connect

save_stage gpl
write_verilog $build/gpl.v
