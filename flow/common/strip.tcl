# Strip sizing shared by the lane and top floorplans

set row_height 0.270
set site_width 0.054

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Sizes of the fixed-height columns of the hub, in um
proc hub_columns {} {
    global macro_halo channel_north channel_south
    set grid_h 84.0
    set grid_w 16.72
    set fifo_h 33.6
    set fifo_w 8.36
    set dispatch_min_h 30.0
    set columns [dict create \
        grid [dict create macro_h $grid_h width [expr {2 * $grid_w + 4 * $macro_halo}] \
                  need [expr {$grid_h + 2 * $macro_halo + $channel_north + $channel_south}]] \
        dispatch [dict create macro_h $fifo_h width [expr {2 * $fifo_w + 3 * $macro_halo}] \
                  need [expr {$fifo_h + 2 * $macro_halo + $dispatch_min_h + $channel_north + $channel_south}]]]
    return $columns
}

# Width of the west end and hub: the two macro columns with the top's cells beside them over
# the full core height
proc top_own_width {cells height} {
    global util_target lane_core_margin west_min_width
    set columns 0.0
    dict for {name column} [hub_columns] { set columns [expr {$columns + [dict get $column width]}] }
    set core_h [expr {$height - 2 * $lane_core_margin}]
    expr {$west_min_width + $columns + $cells / $util_target / $core_h}
}

proc hub_macro_area {} { expr {2 * 16.72 * 84.0 + 2 * 8.36 * 33.6} }

# Solve the strip height from the areas: die width 5 times its height, or the tallest column
proc strip_plan {lane_cells lane_macros top_cells} {
    global util_target strip_aspect channel_between channel_north channel_south lane_core_margin row_height

    set lane_core [expr {($lane_cells + $lane_macros) / $util_target}]
    set tallest 0.0
    dict for {name column} [hub_columns] {
        set tallest [expr {max($tallest, [dict get $column need])}]
    }

    set width_of {{height lane_core top_cells} {
        upvar channel_between gap channel_north north channel_south south lane_core_margin margin
        set lane_core_h [expr {$height - $north - $south - 2 * $margin}]
        set lane_w [expr {$lane_core / $lane_core_h + 2 * $margin}]
        expr {[top_own_width $top_cells $height] + 4 * $lane_w + 6 * $gap}
    }}
    set low $tallest
    set high 1000.0
    if {[apply $width_of $low $lane_core $top_cells] < $strip_aspect * $low} {
        set height $low
        set bound "tallest hub column"
    } else {
        for {set step 0} {$step < 60} {incr step} {
            set middle [expr {($low + $high) / 2}]
            if {[apply $width_of $middle $lane_core $top_cells] > $strip_aspect * $middle} {
                set low $middle
            } else {
                set high $middle
            }
        }
        set height $high
        set bound "area at the strip aspect ratio"
    }

    set lane_h [expr {$height - $channel_north - $channel_south}]
    set lane_core_h [snap_up [expr {$lane_h - 2 * $lane_core_margin}] $row_height]
    set lane_h [expr {$lane_core_h + 2 * $lane_core_margin}]
    set lane_core_w [snap_up [expr {$lane_core / $lane_core_h}] 0.216]
    set lane_w [expr {$lane_core_w + 2 * $lane_core_margin}]
    set height [expr {$lane_h + $channel_north + $channel_south}]
    set own_w [top_own_width $top_cells $height]

    return [dict create height $height bound $bound tallest $tallest \
                lane_w $lane_w lane_h $lane_h lane_core_w $lane_core_w lane_core_h $lane_core_h \
                own_w $own_w width [expr {$own_w + 4 * $lane_w + 6 * $channel_between}] \
                lane_core_area $lane_core]
}

proc report_strip {plan} {
    puts [format "strip: %.2f x %.2f um (aspect %.2f), height set by %s; tallest hub column needs %.2f um" \
              [dict get $plan width] [dict get $plan height] \
              [expr {[dict get $plan width] / [dict get $plan height]}] [dict get $plan bound] [dict get $plan tallest]]
    puts [format "lane: %.2f x %.2f um die, %.2f x %.2f um core" \
              [dict get $plan lane_w] [dict get $plan lane_h] [dict get $plan lane_core_w] [dict get $plan lane_core_h]]
}
