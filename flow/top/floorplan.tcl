# Top floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common strip.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design eri_top
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

proc master_of {cell} { [odb::dbBlock_findInst [ord::get_db_block] [get_full_name $cell]] getMaster }
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# find the partitions and hub macros by master
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == eri_lane"] {get_full_name $cell}]]
set grids [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $top_grid_master"] {get_full_name $cell}]]
set fifos [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $top_fifo_master"] {get_full_name $cell}]]
if {[llength $lanes] != 4 || [llength $grids] != 2 || [llength $fifos] != 2} {
    error "top floorplan: found [llength $lanes] lanes, [llength $grids] grid and [llength $fifos] FIFO SRAMs"
}
lassign [master_size eri_lane] lane_w lane_h
lassign [master_size $top_grid_master] grid_w grid_h
lassign [master_size $top_fifo_master] fifo_w fifo_h

# cell area with scan of each region, by instance name
proc region_of {name} {
    global top_west_units top_boys_units top_dispatch_units
    foreach {region units} [list west $top_west_units boys $top_boys_units dispatch $top_dispatch_units] {
        foreach unit $units {
            if {[string match "$unit.*" $name] || [string match "$unit/*" $name]} { return $region }
        }
    }
    return hub
}
set area [dict create west 0.0 boys 0.0 dispatch 0.0 hub 0.0]
foreach cell [get_cells *] {
    set master [master_of $cell]
    if {[$master isBlock]} continue
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set twin [expr {[string match DFF* [$master getName]] ? [string map {DFFHQNx SDFHx DFFLQNx SDFLx} [$master getName]] : ""}]
    if {$twin ne "" && [[ord::get_db] findMaster $twin] ne "NULL"} {
        lassign [master_size $twin] twin_w twin_h
        set cell_area [expr {$twin_w * $twin_h}]
    }
    dict set area [region_of [get_full_name $cell]] [expr {[dict get $area [region_of [get_full_name $cell]]] + $cell_area}]
}
# cells of no named unit are shared between the two hub columns
set shared [expr {[dict get $area hub] / 2.0}]
dict set area boys [expr {[dict get $area boys] + $shared}]
dict set area dispatch [expr {[dict get $area dispatch] + $shared}]

# strip height from the hardened lane and the channels
set height [expr {$lane_h + $channel_north + $channel_south}]
set core_h [expr {$height - 2 * $lane_core_margin}]
set column_a_min [expr {2 * $grid_w + 4 * $macro_halo}]
set column_b_min [expr {2 * $fifo_w + 3 * $macro_halo}]
proc size_columns {util} {
    global area core_h west_min_width column_a_min column_b_min fifo_h macro_halo west_w column_a column_b hub_w
    set west_w [snap_up [expr {max([dict get $area west] / $util / $core_h, $west_min_width)}] 0.216]
    set boys_w [expr {[dict get $area boys] / $util / $core_h}]
    set dispatch_w [expr {[dict get $area dispatch] / $util / ($core_h - $fifo_h - 2 * $macro_halo)}]
    set column_a [snap_up [expr {$column_a_min + $boys_w}] 0.216]
    set column_b [snap_up [expr {max($column_b_min, $dispatch_w)}] 0.216]
    set hub_w [expr {$column_a + $column_b}]
}
size_columns $util_target

# check each hub column's macros and channels against the strip height
set columns [dict create grid [expr {$grid_h + 2 * $macro_halo + $channel_north + $channel_south}] \
                 dispatch [expr {$fifo_h + 2 * $macro_halo + 30.0 + $channel_north + $channel_south}]]
dict for {name need} $columns {
    puts [format "column %s: %.2f um of macros and channels in a strip of %.2f um" $name $need $height]
    if {$need > $height + 1e-6} {
        error [format "top floorplan: the %s column needs %.2f um, the strip is %.2f um" $name $need $height]
    }
}

# Lanes and SRAMs stand on a grid that is a multiple of the site, the row and the M4 and M5
# track pitches, so that their pins lie on the top's routing tracks.
set macro_grid_x 0.432
set macro_grid_y 2.16

# die: west end, lane 0, lane 1, hub, lane 2, lane 3, each parted by a channel
set margin $lane_core_margin
proc strip_positions {west_w} {
    global margin channel_between site_width macro_grid_x hub_w lane_w hub_x lane_x
    set x [expr {$margin + $west_w + $channel_between}]
    set lane_x {}
    foreach slot {0 1 hub 2 3} {
        if {$slot eq "hub"} {
            set hub_x [snap_down $x $site_width]
            set x [expr {$hub_x + $hub_w + $channel_between}]
        } else {
            lappend lane_x [snap_down $x $macro_grid_x]
            set x [expr {[lindex $lane_x end] + $lane_w + $channel_between}]
        }
    }
    return [snap_up [expr {$x + $margin}] 0.216]
}
set width [strip_positions $west_w]

set top_util_max 0.60

# Hold the outline frozen with the RTL, so that a later change inside the top moves no pin or
# macro against the chip's bumps. The strip must fit in it, and the west end takes what it leaves.
# A revision with more cells than the outline was sized for packs the top's own columns more
# densely, up to a ceiling.
set top_util 0.0
if {$width > $top_die_width + 1e-6} {
    set top_util $util_target
    while {$width > $top_die_width + 1e-6} {
        set top_util [expr {$top_util + 0.001}]
        if {$top_util > $top_util_max + 1e-9} {
            error [format "top floorplan: the strip does not fit the frozen outline of %.3f um at a utilization of %.3f" \
                       $top_die_width $top_util_max]
        }
        size_columns $top_util
        set width [strip_positions $west_w]
    }
    puts [format "strip: the top's own columns sized at a utilization of %.3f to fit the frozen outline" $top_util]
}
puts [format "strip: %.3f um of %.3f um frozen, %.3f um added to the west end" $width $top_die_width [expr {$top_die_width - $width}]]
set west_w [expr {$west_w + $top_die_width - $width}]
set width [strip_positions $west_w]
if {$width > $top_die_width + 1e-6} {
    error [format "top floorplan: the widened strip needs %.3f um, the frozen outline is %.3f um" $width $top_die_width]
}
set width $top_die_width
puts [format "strip: %.2f x %.2f um, aspect %.2f; west end %.2f um, hub %.2f um (columns %.2f and %.2f)" \
          $width $height [expr {$width / $height}] $west_w $hub_w $column_a $column_b]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# lanes between the north and south channels, unmirrored
set lane_y [snap_up $channel_south $macro_grid_y]
foreach lane $lanes x $lane_x {
    place_macro -macro_name $lane -location [list $x $lane_y] -orientation R0 -exact
}

# grid SRAMs back to back with their pins outwards, the Boys unit beside them to the west
# The Boys unit gets its own width beside the SRAMs rather than the space above and below
# them, which would split its FMA pipe in two.
set grid_y [snap_up [expr {$channel_south + ($height - $channel_south - $channel_north - $grid_h) / 2.0}] $macro_grid_y]
# The mirrored SRAM's pins face east, so the gap puts its east edge on the M5 track grid too.
# The SRAMs' obstructions count as wide metal, which needs 72 nm of space on M4.
set grid_gap [expr {[snap_up [expr {2 * $grid_w + 0.072}] 0.048] - 2 * $grid_w}]
set grid_x [snap_down [expr {$hub_x + $column_a - 2 * $grid_w - $grid_gap - $macro_halo}] $macro_grid_x]
place_macro -macro_name [lindex $grids 0] -location [list $grid_x $grid_y] -orientation R0 -exact
place_macro -macro_name [lindex $grids 1] -location [list [expr {$grid_x + $grid_w + $grid_gap}] $grid_y] -orientation MY -exact

# FIFO SRAMs side by side in the south of the second column, dispatcher above them
set column_b_x [expr {$hub_x + $column_a}]
set fifo_gap [expr {[snap_up [expr {2 * $fifo_w}] 0.048] - 2 * $fifo_w}]

# stand the pin rows on M4 tracks
# The pins are 24 nm squares on the SRAM's edge, on one M4 track in three, and M4 takes wires
# along its tracks only, so a pin between tracks could be reached by a via alone. The macro grid
# already does this for the present master, whose shift is zero.
lassign [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] m4_origin m4_count m4_pitch
set pin_phase {}
foreach mterm [[[ord::get_db] findMaster $top_fifo_master] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [[lindex [$mterm getMPins] 0] getBBox]
    lappend pin_phase [expr {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_pitch}]
}
if {[llength [lsort -unique $pin_phase]] != 1} {
    error "top floorplan: the pins of $top_fifo_master do not share one place against the M4 tracks"
}
set fifo_shift [ord::dbu_to_microns [expr {(-[lindex $pin_phase 0]) % $m4_pitch}]]
set fifo_y [expr {[snap_up [expr {$channel_south + $macro_halo - $fifo_shift}] $macro_grid_y] + $fifo_shift}]

# centre the pair in its column on the macro grid
# Every grid position puts the pins at the same place against the tracks and the site, and the
# power grid cuts its core straps inside the halo, so no offset from the centre gives the pins
# more room; the pair leaves the centre by the snap alone.
set fifo_x [snap_down [expr {$column_b_x + ($column_b - 2 * $fifo_w) / 2.0}] $macro_grid_x]
place_macro -macro_name [lindex $fifos 0] -location [list $fifo_x $fifo_y] -orientation R0 -exact
place_macro -macro_name [lindex $fifos 1] -location [list [expr {$fifo_x + $fifo_w + $fifo_gap}] $fifo_y] -orientation MY -exact

# The FIFO SRAMs have a pin every 0.144 um on M4, between their own M4 supply bars. Bar M5 and M6
# along each pin edge, so that the router leaves every pin on M4 before it turns upwards; vias
# stacked at the edge shorted neighbouring pins.
set fifo_bar 0.4
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set fifo_east [expr {$fifo_x + 2 * $fifo_w + $fifo_gap}]
foreach layer {M5 M6} {
    foreach {left right} [list [expr {$fifo_x - $fifo_bar}] $fifo_x $fifo_east [expr {$fifo_east + $fifo_bar}]] {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [expr {round($left * $dbu)}] [expr {round($fifo_y * $dbu)}] \
            [expr {round($right * $dbu)}] [expr {round(($fifo_y + $fifo_h) * $dbu)}]
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep the buffer that carries the BIST start to the hub's clears, so that the start's logic
# stays at the west end with its other loads: repair rebuilt it at the hub once the buffer was
# gone, and fed the west end's status words back from there.
set_dont_touch [get_cells u_bist.u_clear_start]

# keep the west-end units in the west end
# Without a region the placer pulls the AHB slave towards the hub, and its address-phase
# decode to ahb_hreadyout then crosses two lanes and back.
set block [ord::get_db_block]
set west_region [odb::dbRegion_create $block west_end]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin] \
    [ord::microns_to_dbu [expr {$margin + $west_w}]] [ord::microns_to_dbu [expr {$height - $margin}]]
set west_group [odb::dbGroup_create $west_region west_end]
set west_cells 0
foreach inst [$block getInsts] {
    if {[region_of [$inst getName]] eq "west"} {
        $west_group addInst $inst
        incr west_cells
    }
}
puts "west end: $west_cells cells kept in a region of [format %.2f $west_w] um"

# keep rows clear of partitions and SRAMs and add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# keep rows 5 um clear of the FIFO pin edges
# With only the halo, placement packed about 800 cells within 7 um of the pins, and the router
# left 130 M4 shorts at the pin columns.
proc cut_row_span {left right bottom top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set pieces [list [list [$box xMin] $left] [list $right [$box xMax]]]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        set part 0
        foreach piece $pieces {
            lassign $piece from to
            set from [expr {$from + (($from - [lindex $pieces 0 0]) % $site_width ? $site_width - ($from - [lindex $pieces 0 0]) % $site_width : 0)}]
            set sites [expr {($to - $from) / $site_width}]
            if {$sites >= 4} {
                odb::dbRow_create $block ${name}_keep$part $site $from $y $orient HORIZONTAL $sites $site_width
            }
            incr part
        }
    }
}
set fifo_keepout 5.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set keepout_bottom [expr {round(($fifo_y - $macro_halo) * $dbu)}]
set keepout_top [expr {round(($fifo_y + $fifo_h + $macro_halo) * $dbu)}]
cut_row_span [expr {round(($fifo_x - $fifo_keepout) * $dbu)}] [expr {round($fifo_x * $dbu)}] $keepout_bottom $keepout_top
cut_row_span [expr {round($fifo_east * $dbu)}] [expr {round(($fifo_east + $fifo_keepout) * $dbu)}] $keepout_bottom $keepout_top
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Take every signal pin from release 1.2's routed top, so that the chip's floorplan and bumps take
# this revision unchanged. The pins were placed there with the records north and the integrals
# south over the dispatcher column, clk north centre and the rest west.
set pin_file $::env(FLOW_TOP_PINS)
set pin_text [read [set pin_channel [open $pin_file]]]
close $pin_channel
set pin_count 0
foreach {match name layer xl yl xh yh x y} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $pin_text] {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "top floorplan: $pin_file has a pin $name that the netlist lacks" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
    $bpin setPlacementStatus PLACED
    incr pin_count
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_full_name $port}] {^(VDD|VSS)$}]]
if {$pin_count != $signal_ports} { error "top floorplan: $pin_file places $pin_count pins of the netlist's $signal_ports" }
puts "top floorplan: $pin_count pins placed from $pin_file"

# report the plan
set plan_file [open $build/floorplan.txt w]
puts $plan_file [format "die_um %.3f %.3f" $width $height]
puts $plan_file [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $plan_file [format "aspect %.3f" [expr {$width / $height}]]
puts $plan_file [format "regions_um west %.3f %.3f hub %.3f %.3f" $margin [expr {$margin + $west_w}] $hub_x [expr {$hub_x + $hub_w}]]
set own [expr {[dict get $area west] + [dict get $area boys] + [dict get $area dispatch] + 2 * $grid_w * $grid_h + 2 * $fifo_w * $fifo_h}]
puts $plan_file [format "utilization_with_scan %.4f" [expr {$own / (($west_w + $hub_w) * $core_h)}]]
close $plan_file

save_stage floorplan
