# Spare cell clusters

source [file join [file dirname [info script]] setup.tcl]

load_stage gpl
read_mode flow
set_wire_values

# A cluster holds what a small logic fix needs. ASAP7 has no MUX2 cell: AO22 with a cluster
# inverter on the select serves as one. Combinational spares are LVT, as fast as the logic
# they join. Every input is tied low, the flops' clocks too, so that they load no clock tree;
# a fix that uses a flop joins its clock to the nearest leaf of the tree. The flops stay free of
# dont_touch, which would stop the tree builder then.
set spare_cluster {INVx2 2 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 AOI22x1 1 AO22x1 1 XOR2x1 1 DFFHQNx1 2}
set spare_vt L
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_pitch_lane 20.0
set spare_pitch_top 30.0
set spare_reach 50.0
set spare_sample 2.0
set spare_cluster_margin 1.5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set pitch [expr {round([set spare_pitch_$level] * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
if {[info exists ::env(FLOW_SPARE_PITCH)]} { set pitch [expr {round($::env(FLOW_SPARE_PITCH) * $dbu)}] }
set fill_holes [expr {[info exists ::env(FLOW_SPARE_FILL)] ? $::env(FLOW_SPARE_FILL) : 1}]
set failures 0
proc fail {message} {
    global failures
    puts "spare: FAIL $message"
    incr failures
}

# collect keep-outs: every macro with its halo, and room for half a cluster
set margin [expr {round(($macro_halo + $spare_cluster_margin) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set edge [expr {round($spare_cluster_margin * $dbu)}]
set inner [list [expr {[lindex $core_box 0] + $edge}] [expr {[lindex $core_box 1] + $edge}] \
               [expr {[lindex $core_box 2] - $edge}] [expr {[lindex $core_box 3] - $edge}]]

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
    global keepouts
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

# place the regular grid
set centres {}
set x_count [expr {max(1, int(([lindex $core_box 2] - [lindex $core_box 0]) / $pitch))}]
set y_count [expr {max(1, int(([lindex $core_box 3] - [lindex $core_box 1]) / $pitch))}]
set x_step [expr {([lindex $core_box 2] - [lindex $core_box 0]) / double($x_count)}]
set y_step [expr {([lindex $core_box 3] - [lindex $core_box 1]) / double($y_count)}]
for {set row 0} {$row < $y_count} {incr row} {
    for {set column 0} {$column < $x_count} {incr column} {
        set x [expr {round([lindex $core_box 0] + ($column + 0.5) * $x_step)}]
        set y [expr {round([lindex $core_box 1] + ($row + 0.5) * $y_step)}]
        set point [snap_point $x $y]
        if {$point eq ""} { continue }
        lassign $point px py
        if {abs($px - $x) + abs($py - $y) > $pitch / 4} { continue }
        set near 0
        foreach centre $centres {
            if {abs([lindex $centre 0] - $px) + abs([lindex $centre 1] - $py) < $pitch / 2} { set near 1 }
        }
        if {!$near} { lappend centres $point }
    }
}
set grid_count [llength $centres]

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
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point $sample
        }
    }
    return [list $worst $worst_point]
}

# Add a cluster at the point farthest from all others until every sample is within reach.
# Only channels that the grid leaves empty take these.
lassign [farthest $samples $centres] worst worst_point
while {$fill_holes && $worst > $reach} {
    lappend centres $worst_point
    lassign [farthest $samples $centres] worst worst_point
}
set fill_count [expr {[llength $centres] - $grid_count}]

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

# the cluster's cells
set counts {}
set area 0.0
set cluster_index 0
set out [open $build/spares.txt w]
puts $out "# cluster x_um y_um"
foreach centre $centres {
    lassign $centre cx cy
    set cluster [format "c%02d" $cluster_index]
    puts $out [format "%s %.3f %.3f" $cluster [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]

    # Stack the cluster in three rows from the centre, tie cell first.
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] spare_${cluster}_tie]
    set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach {type count} $spare_cluster {
        for {set copy 0} {$copy < $count} {incr copy} {
            set master [$db findMaster ${type}_ASAP7_75t_$spare_vt]
            if {$master eq "NULL"} { error "spare: no master ${type}_ASAP7_75t_$spare_vt" }
            set name spare_${cluster}_[string tolower $type]_$copy
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} { continue }
                if {[$mterm getIoType] ne "INPUT"} { continue }
                $iterm connect $tie_net
            }
            lappend members $inst
            dict incr counts [$master getName]
        }
    }
    set row_width [expr {0}]
    foreach inst $members { incr row_width [[$inst getMaster] getWidth] }
    set row_width [expr {$row_width / 3 + $site_width}]
    set x0 [expr {$cx - $row_width / 2}]
    set x0 [expr {[lindex $core_box 0] + (($x0 - [lindex $core_box 0]) / $site_width) * $site_width}]
    set y0 [expr {[lindex $core_box 1] + (($cy - [lindex $core_box 1]) / $row_height) * $row_height - $row_height}]
    set x $x0
    set y $y0
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $x0 + $row_width} {
            set x $x0
            incr y $row_height
        }
        set row [row_at $y]
        if {$row eq ""} { error "spare: no row at [expr {double($y) / $dbu}] um for $cluster" }
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $width
        if {![string match DFF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
    $tie_net setDoNotTouch 1
    dict incr counts $spare_tie_master
    incr cluster_index
}
close $out

# report the mix, the area and the reach
set total [tcl::mathop::+ {*}[dict values $counts]]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match TAPCELL* [$master getName]]} {
        incr logic
    }
}
puts [format "spare: %d clusters (%d on the %.1f um grid, %d in channels), %d cells, %.2f um2, %.2f%% of the level's %d other cells" \
          [llength $centres] $grid_count [expr {double($pitch) / $dbu}] $fill_count $total $area \
          [expr {100.0 * $total / max(1, $logic)}] $logic]
dict for {master count} $counts { puts "spare: $master $count" }
lassign [farthest $samples $centres] worst worst_point
puts [format "spare: every free point of the core within %.1f um of a cluster (reach %.1f um, %d samples)" \
          [expr {double($worst) / $dbu}] $spare_reach [llength $samples]]
if {[llength $centres] == 0} { fail "no cluster" }
if {$worst > $reach} {
    fail [format "a free point at (%.1f, %.1f) um lies %.1f um from the nearest cluster, beyond the reach of %.1f um" \
              [expr {double([lindex $worst_point 0]) / $dbu}] [expr {double([lindex $worst_point 1]) / $dbu}] \
              [expr {double($worst) / $dbu}] $spare_reach]
}

if {$failures} { error "spare: $failures checks failed" }
global_connect
save_stage spare
write_verilog $build/spare.v
