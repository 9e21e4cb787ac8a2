# Top spare cell clusters

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage gpl
read_mode flow
set_wire_values

# The cluster is the lane's. The west end's clusters carry four more AND2 and a NAND2 and a NOR2,
# so that a fix on a whole register word of the AHB slave finds one-cell gates in reach.
set spare_cluster {INVx2 2 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 XOR2x1 1 DFFHQNx1 2}
set spare_west_extra {AND2x2 4 NAND2x1 1 NOR2x1 1}
set spare_vt L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_reach 50.0
set spare_sample 2.0
set spare_cluster_margin 1.5

# The spare flops of the west end and the hub hang on a clock gate of their own whose enables
# are tied low. The tree builder takes the gate as a sink, and a fix that uses a flop ties the
# gate's enable high in metal (through a cluster inverter from the tie net) without touching the
# tree. Gates in the channel clusters too deepened the tree at the FIFO
# SRAMs by about 60 ps, and hold repair on the out_ready port then took 95 ps of its setup slack.
# Channel clusters therefore carry no flops, since none could be used there without a new branch
# of the tree; a fix that needs a state bit takes it from the west end or the hub.
set spare_clock_gate_master ICGx1_ASAP7_75t_R
set spare_clocked_regions {west hub}
if {[info exists ::env(FLOW_SPARE_CLOCKED)]} { set spare_clocked_regions $::env(FLOW_SPARE_CLOCKED) }

# control logic that sets the density: one cluster for so many of its placed cells
set control_units [concat $top_west_units $top_dispatch_units {u_boys}]
set control_excluded {u_boys.u_fma.* u_boys.g_thread* u_boys.g_grid*}
set control_cells_per_cluster 500
if {[info exists ::env(FLOW_SPARE_CONTROL_CELLS)]} { set control_cells_per_cluster $::env(FLOW_SPARE_CONTROL_CELLS) }

# An M3-sized fix: one gate on each bit of the slave's read-data register, and one register
# loaded by a gate on its source registers. A gate takes an AND2 or an AO22 with its B pins tied;
# the register's own gate may also be a NOR2 on the sources' complements.
set fix_register u_ahb.read_data
set fix_gates 32
set fix_flops 1
set fix_source {u_ahb.reset_seen u_ahb.in_reset}
set fix_gate_forms {AND2x2 AO22x1}
set fix_source_forms {NOR2x1}

# The west end's clusters stand among the fix's flops and the drivers of their D nets, as many
# as the fix's gates need with a quarter more for a second fix, and at least one for 500 control
# cells. Clusters closer than the pitch are spread along the register's column, which is about
# 3 um wide. At a 4 um pitch the seven clusters crowded the slave's logic, and the top's ECO
# stage ended 43.6 ps short at the grid SRAMs' bypass registers; at 8 um it kept 10.0 ps.
set fix_headroom 0.25
set spare_fix_pitch 8.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set reach [expr {round($spare_reach * $dbu)}]
set failures 0
proc fail {message} {
    global failures
    puts "spare: FAIL $message"
    incr failures
}
proc um {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# collect keep-outs: every macro with its halo, and room for half a cluster
set margin [expr {round(($macro_halo + $spare_cluster_margin) * $dbu)}]
set keepouts {}
set lanes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { continue }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[$master getName] eq "eri_lane"} { lappend lanes [list [$box xMin] [$box xMax]] }
}
set edge [expr {round($spare_cluster_margin * $dbu)}]
set inner [list [expr {[lindex $core_box 0] + $edge}] [expr {[lindex $core_box 1] + $edge}] \
               [expr {[lindex $core_box 2] - $edge}] [expr {[lindex $core_box 3] - $edge}]]

# regions: the west end ahead of lane 0, the hub between lanes 1 and 2, and channels elsewhere
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] != 4} { error "spare: [llength $lanes] lanes instead of 4" }
set west_end [lindex $lanes 0 0]
set hub_span [list [lindex $lanes 1 1] [lindex $lanes 2 0]]
proc region_of {x} {
    global west_end hub_span
    if {$x < $west_end} { return west }
    if {$x > [lindex $hub_span 0] && $x < [lindex $hub_span 1]} { return hub }
    return channel
}

proc free_point {x y} {
    global keepouts inner
    lassign $inner xl yl xh yh
    if {$x < $xl || $x > $xh || $y < $yl || $y > $yh} { return 0 }
    foreach box $keepouts {
        lassign $box bxl byl bxh byh
        if {$x > $bxl && $x < $bxh && $y > $byl && $y < $byh} { return 0 }
    }
    return 1
}

# Move a point that falls on a keep-out to the nearest free point just outside it.
proc snap_point {x y} {
    global keepouts inner
    if {[free_point $x $y]} { return [list $x $y] }
    lassign $inner xl yl xh yh
    set x [expr {min(max($x, $xl), $xh)}]
    set y [expr {min(max($y, $yl), $yh)}]
    if {[free_point $x $y]} { return [list $x $y] }
    set best {}
    set best_distance {}
    foreach box $keepouts {
        lassign $box bxl byl bxh byh
        if {!($x > $bxl && $x < $bxh && $y > $byl && $y < $byh)} { continue }
        foreach candidate [list [list [expr {$bxl - 1}] $y] [list [expr {$bxh + 1}] $y] \
                               [list $x [expr {$byl - 1}]] [list $x [expr {$byh + 1}]]] {
            lassign $candidate cx cy
            if {![free_point $cx $cy]} { continue }
            set distance [expr {abs($cx - $x) + abs($cy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    return $best
}

# gather the placed control cells of the west end and the hub
set control [dict create west {} hub {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    set unit [lindex [split $name .] 0]
    if {$unit ni $control_units} { continue }
    set skip 0
    foreach pattern $control_excluded {
        if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} { continue }
    set point [centre $inst]
    set region [region_of [lindex $point 0]]
    if {$region ne "channel"} { dict lappend control $region $point }
}

# Split a region's control cells at the median of their longer side until each part holds its
# share, and put a cluster at each part's centroid. Dense logic so gets more clusters.
proc split_cells {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        set sx 0
        set sy 0
        foreach point $points {
            incr sx [lindex $point 0]
            incr sy [lindex $point 1]
        }
        return [list [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set low_count [expr {$count / 2}]
    set cut [expr {[llength $sorted] * $low_count / $count}]
    concat [split_cells [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
        [split_cells [lrange $sorted $cut end] [expr {$count - $low_count}]]
}

# gather the fix's flops and the drivers of their D nets
set fix_points {}
set fix_flop_names {}
foreach inst [$block getInsts] {
    if {![regexp "^[string map {. \\.} $fix_register]\\\\?\\\[" [$inst getName]] || ![string match {*DF*} [[$inst getMaster] getName]]} { continue }
    lappend fix_flop_names [$inst getName]
    lappend fix_points [centre $inst]
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} { continue }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} { lappend fix_points [centre [$iterm getInst]] }
    }
}

# count the fix's west-end clusters from their one-cell gates
set forms_per_cluster 0
foreach {type count} [concat $spare_cluster $spare_west_extra] {
    if {$type in $fix_gate_forms} { incr forms_per_cluster $count }
}
set fix_clusters [expr {int(ceil(($fix_gates + 1) * (1.0 + $fix_headroom) / $forms_per_cluster))}]
puts [format "spare: fix at %s: %d flops and %d D-net drivers, %d gates, %d one-cell gates per west cluster, %d clusters" \
          $fix_register [llength $fix_flop_names] [expr {[llength $fix_points] - [llength $fix_flop_names]}] \
          [expr {$fix_gates + 1}] $forms_per_cluster $fix_clusters]

set centres {}
set region_counts [dict create west 0 hub 0 channel 0]
if {[llength $fix_points]} {
    set fix_centres [lsort -integer -index 1 [split_cells $fix_points $fix_clusters]]
    set pitch [expr {round($spare_fix_pitch * $dbu)}]
    set tight 0
    foreach lower [lrange $fix_centres 0 end-1] upper [lrange $fix_centres 1 end] {
        if {[lindex $upper 1] - [lindex $lower 1] < $pitch} { set tight 1 }
    }
    # spread along the column about the centres' mean
    if {$tight} {
        set mean_y [expr {[tcl::mathop::+ {*}[lmap centre $fix_centres {lindex $centre 1}]] / [llength $fix_centres]}]
        set index 0
        set fix_centres [lmap centre $fix_centres {
            set y [expr {round($mean_y + ($index - ([llength $fix_centres] - 1) / 2.0) * $pitch)}]
            incr index
            list [lindex $centre 0] $y
        }]
    }

    # The added register's gate must reach every flop and a pin of each source's output net.
    # Where no cluster can, the cluster nearest the farthest source moves halfway to its net.
    set flop_points [lmap name $fix_flop_names {centre [$block findInst $name]}]
    set column [list [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 0}]] / [llength $flop_points]}] \
                    [expr {[tcl::mathop::+ {*}[lmap point $flop_points {lindex $point 1}]] / [llength $flop_points]}]]
    set source_pins {}
    foreach inst [$block getInsts] {
        if {[lindex [split [$inst getName] \$] 0] ni $fix_source} { continue }
        set output [$inst findITerm QN]
        if {$output eq "NULL"} { set output [$inst findITerm Q] }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
        lappend source_pins [lmap iterm [[$output getNet] getITerms] {centre [$iterm getInst]}]
    }
    proc reaches_fix {point} {
        global flop_points source_pins reach
        foreach flop $flop_points {
            if {[distance $point $flop] > $reach} { return 0 }
        }
        foreach pins $source_pins {
            if {[tcl::mathfunc::min {*}[lmap pin $pins {distance $point $pin}]] > $reach} { return 0 }
        }
        return 1
    }
    if {[llength $source_pins] && ![llength [lmap centre $fix_centres {expr {[reaches_fix $centre] ? 1 : [continue]}}]]} {
        set far {}
        foreach pins $source_pins {
            set nearest [lindex [lsort -integer -index 0 [lmap pin $pins {list [distance $column $pin] {*}$pin}]] 0]
            if {$far eq "" || [lindex $nearest 0] > [lindex $far 0]} { set far $nearest }
        }
        set middle [list [expr {([lindex $column 0] + [lindex $far 1]) / 2}] [expr {([lindex $column 1] + [lindex $far 2]) / 2}]]
        set moved [lindex [lsort -integer -index 0 [lmap centre $fix_centres {list [distance $centre $middle] {*}$centre}]] 0]
        set fix_centres [lreplace $fix_centres [lsearch -exact $fix_centres [lrange $moved 1 end]] \
                             [lsearch -exact $fix_centres [lrange $moved 1 end]] $middle]
        puts [format "spare: fix at %s: cluster at (%s, %s) um moved to (%s, %s) um, in reach of the register's sources" \
                  $fix_register [um [lindex $moved 1]] [um [lindex $moved 2]] [um [lindex $middle 0]] [um [lindex $middle 1]]]
    }
    foreach point $fix_centres {
        set point [snap_point {*}$point]
        if {$point eq ""} { continue }
        lappend centres [list {*}$point west]
        dict incr region_counts west
    }
}
foreach region {west hub} {
    set points [dict get $control $region]
    if {[llength $points] == 0} { continue }
    set count [expr {max(1, int(ceil(double([llength $points]) / $control_cells_per_cluster)))}]
    set count [expr {$count - [dict get $region_counts $region]}]
    if {$count <= 0} {
        puts [format "spare: %s: %d control cells, %d clusters, all at the fix" \
                  $region [llength $points] [dict get $region_counts $region]]
        continue
    }
    foreach point [split_cells $points $count] {
        set point [snap_point {*}$point]
        if {$point eq ""} { continue }
        lappend centres [list {*}$point $region]
        dict incr region_counts $region
    }
    puts [format "spare: %s: %d control cells, %d clusters (one for %d cells)" \
              $region [llength $points] [dict get $region_counts $region] $control_cells_per_cluster]
}

# sample the free core
set step [expr {round($spare_sample * $dbu)}]
set samples {}
for {set y [expr {[lindex $core_box 1] + $step / 2}]} {$y < [lindex $core_box 3]} {incr y $step} {
    for {set x [expr {[lindex $core_box 0] + $step / 2}]} {$x < [lindex $core_box 2]} {incr x $step} {
        if {[free_point $x $y]} { lappend samples [list $x $y] }
    }
}
if {[llength $samples] == 0} { error "spare: no free point in the core" }

proc farthest {samples centres} {
    set worst -1
    set worst_point {}
    foreach sample $samples {
        lassign $sample x y
        set nearest {}
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest eq "" || $nearest > $worst} {
            set worst [expr {$nearest eq "" ? 1e12 : $nearest}]
            set worst_point $sample
        }
    }
    return [list $worst $worst_point]
}

# Add a cluster at the free point farthest from all others until every sample is within reach.
# These fill the channels, where no control logic lies.
lassign [farthest $samples $centres] worst worst_point
while {$worst > $reach} {
    set region [region_of [lindex $worst_point 0]]
    lappend centres [list {*}$worst_point $region]
    dict incr region_counts $region
    lassign [farthest $samples $centres] worst worst_point
}

# find the row under a point
set first_row [lindex [$block getRows] 0]
set site_width [$first_row getSpacing]
set row_height [[$first_row getBBox] getDY]
proc row_at {y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    return ""
}

# the spare flops' clock: the clk port's net, which the tree builder takes as its root
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spare: no net on the clk port" }

# the clusters' cells
set counts {}
set region_cells [dict create west 0 hub 0 channel 0]
set area 0.0
set index [dict create west 0 hub 0 channel 0]
set out [open $build/spares.txt w]
puts $out "# cluster region x_um y_um"
foreach centre $centres {
    lassign $centre cx cy region
    set cluster [format "%s%02d" [string index $region 0] [dict get $index $region]]
    dict incr index $region
    puts $out [format "%s %s %.3f %.3f" $cluster $region [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]

    # Stack the cluster in three rows from the centre, tie cell first.
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    dict incr counts $spare_tie_master
    set flop_clock $tie_net
    if {$region in $spare_clocked_regions} {
        set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate_master] spare_${cluster}_icg]
        set flop_clock [odb::dbNet_create $block spare_${cluster}_gclk]
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm ENA] connect $tie_net
        [$gate findITerm SE] connect $tie_net
        [$gate findITerm GCLK] connect $flop_clock
        lappend members $gate
        dict incr counts $spare_clock_gate_master
    }
    set mix $spare_cluster
    if {$region ni $spare_clocked_regions} {
        set mix [dict remove $mix DFFHQNx1]
    }
    if {$region eq "west"} { set mix [concat $mix $spare_west_extra] }
    set copies {}
    foreach {type count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
            if {$master eq "NULL"} { error "spare: no master ${type}_ASAP7_75t_$spare_vt" }
            set number [expr {[dict exists $copies $type] ? [dict get $copies $type] : 0}]
            dict incr copies $type
            set inst [odb::dbInst_create $block $master spare_${cluster}_[string tolower $type]_$number]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} { continue }
                if {[$mterm getIoType] ne "INPUT"} { continue }
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $flop_clock
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
            dict incr counts [$master getName]
        }
    }
    set row_width 0
    foreach inst $members { incr row_width [[$inst getMaster] getWidth] }
    set row_width [expr {$row_width / 3 + $site_width}]
    set x0 [expr {$cx - $row_width / 2}]
    set x0 [expr {max($x0, [lindex $core_box 0])}]
    set x0 [expr {[lindex $core_box 0] + (($x0 - [lindex $core_box 0]) / $site_width) * $site_width}]
    set y0 [expr {[lindex $core_box 1] + (($cy - [lindex $core_box 1]) / $row_height) * $row_height - $row_height}]
    set y0 [expr {min(max($y0, [lindex $core_box 1]), [lindex $core_box 3] - 3 * $row_height)}]
    set x $x0
    set y $y0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $row_width} {
            set x $x0
            incr y $row_height
        }
        set row [row_at $y]
        if {$row eq ""} { error "spare: no row at [um $y] um for $cluster" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        # Flops and the clock gate stay free of dont_touch, which would stop the tree builder.
        if {![string match {DFF*} [[$inst getMaster] getName]] && ![string match {ICG*} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        dict incr region_cells $region
    }
    $tie_net setDoNotTouch 1
}
close $out

# report the mix, the regions, the area and the reach
set total [tcl::mathop::+ {*}[dict values $counts]]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match TAPCELL* [$master getName]]} {
        incr logic
    }
}
puts [format "spare: %d clusters, %d cells, %.2f um2, %.2f%% of the level's %d other cells" \
          [llength $centres] $total $area [expr {100.0 * $total / max(1, $logic)}] $logic]
foreach region {west hub channel} {
    puts [format "spare: region %s: %d clusters, %d cells, %.2f%% of the level's other cells" $region \
              [dict get $region_counts $region] [dict get $region_cells $region] \
              [expr {100.0 * [dict get $region_cells $region] / max(1, $logic)}]]
}
dict for {master count} $counts { puts "spare: $master $count" }
lassign [farthest $samples $centres] worst worst_point
puts [format "spare: every free point of the core within %.1f um of a cluster (reach %.1f um, %d samples)" \
          [expr {double($worst) / $dbu}] $spare_reach [llength $samples]]
if {[llength $centres] == 0} { fail "no cluster" }
if {$worst > $reach} {
    fail [format "a free point at (%s, %s) um lies %s um from the nearest cluster, beyond the reach of %.1f um" \
              [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] [um $worst] $spare_reach]
}

# count the one-cell gates within reach of each flop of the fix and of its D net
proc net_reach {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        set gap [distance [centre [$iterm getInst]] $point]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    return $best
}
set gate_spares {}
set flop_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set type [lindex [split [[$inst getMaster] getName] _] 0]
    if {$type in $fix_gate_forms} { lappend gate_spares $inst }
    if {[string match DFF* $type] && [string match spare_*_gclk [[[$inst findITerm CLK] getNet] getName]]} {
        lappend flop_spares $inst
    }
}
set fewest ""
set everywhere 0
foreach spare $gate_spares {
    set all 1
    foreach name $fix_flop_names {
        set flop [$block findInst $name]
        set point [centre $spare]
        if {[distance $point [centre $flop]] > $reach || [net_reach [[$flop findITerm D] getNet] $point] > $reach} {
            set all 0
        }
    }
    incr everywhere $all
}
foreach name $fix_flop_names {
    set flop [$block findInst $name]
    set count 0
    foreach spare $gate_spares {
        set point [centre $spare]
        if {[distance $point [centre $flop]] <= $reach && [net_reach [[$flop findITerm D] getNet] $point] <= $reach} {
            incr count
        }
    }
    if {$fewest eq "" || $count < $fewest} { set fewest $count }
}
set flops 0
foreach spare $flop_spares {
    set far 0
    foreach name $fix_flop_names {
        if {[distance [centre $spare] [centre [$block findInst $name]]] > $reach} { set far 1 }
    }
    if {!$far} { incr flops }
}
puts [format "spare: fix at %s: %d one-cell gates within %.1f um of every flop and D net, at least %d of each, %d clocked flops (a fix needs %d and %d)" \
          $fix_register $everywhere $spare_reach [expr {$fewest eq "" ? 0 : $fewest}] $flops [expr {$fix_gates + 1}] $fix_flops]
if {[llength $fix_flop_names] == 0} { fail "no flop of $fix_register" }
if {$everywhere < $fix_gates + 1 || $flops < $fix_flops} {
    fail "$everywhere gates and $flops flops in reach of every flop of $fix_register, fewer than the [expr {$fix_gates + 1}] and $fix_flops of a fix"
}

if {$failures} { error "spare: $failures checks failed" }
global_connect
save_stage spare
write_verilog $build/spare.v
