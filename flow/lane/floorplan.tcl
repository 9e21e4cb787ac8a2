# Lane floorplan

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common strip.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design eri_lane
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

# The outline stays release 1.2's, derived from the synthesis of both levels at the RTL freeze, so
# that a new revision of the top, whose cells once sized the strip, leaves the hardened lane as it is.
set lane_die_size {125.064 115.29}
source $::env(FLOW_LANE_SUMMARY)
set lane_scan_area $synth_scan_area

set banks [get_cells -filter "ref_name == $lane_bank_master"]
set bank_master [[ord::get_db] findMaster $lane_bank_master]
set bank_w [ord::dbu_to_microns [$bank_master getWidth]]
set bank_h [ord::dbu_to_microns [$bank_master getHeight]]
if {[llength $banks] != 8} {
    error "lane floorplan: expected 8 banks of $lane_bank_master, found [llength $banks]"
}
set lane_macro_area [expr {[llength $banks] * $bank_w * $bank_h}]
lassign $lane_die_size die_w die_h
set core_lx $lane_core_margin
set core_ly $lane_core_margin
set core_ux [expr {$die_w - $lane_core_margin}]
set core_uy [expr {$die_h - $lane_core_margin}]

# die and rows
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# place the banks in four back-to-back pairs along the north edge
# Each pair turns its pins outwards (R0 on the west, MY on the east), so every pin faces a channel.
set banks [lsort -dictionary [lmap bank $banks {get_full_name $bank}]]
set pair_pitch [expr {($core_ux - $core_lx) / 4.0}]
set channel [expr {$pair_pitch - 2 * $bank_w}]
if {$channel < $lane_bank_channel_min} {
    error [format "lane floorplan: bank channels of %.2f um, under the %.2f um needed" $channel $lane_bank_channel_min]
}
# Snap the bank row to 2.16 um, a multiple of both the row height and the M4 track pitch, so that
# the banks' M4 pins lie on routing tracks; off the tracks the router finds no access to them.
set bank_y [snap_down [expr {$core_uy - $bank_h}] 2.16]
set openings {}
for {set pair 0} {$pair < 4} {incr pair} {
    set centre [expr {$core_lx + ($pair + 0.5) * $pair_pitch}]
    set west_x [snap_down [expr {$centre - $bank_w}] $site_width]
    set east_x [expr {$west_x + $bank_w}]
    place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west_x $bank_y] -orientation R0 -exact
    place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_x $bank_y] -orientation MY -exact
    lappend openings [list $west_x [expr {$east_x + $bank_w}]]
}
foreach bank [get_cells -filter "ref_name == $lane_bank_master"] {
    [odb::dbBlock_findInst [ord::get_db_block] [get_full_name $bank]] setPlacementStatus FIRM
}
puts [format "banks: pairs every %.2f um, pin channels %.2f um wide" $pair_pitch $channel]

# keep rows clear of the banks and add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# pins: feed, control, BIST and scan-in on the north edge, results and scan-out on the south
set north_pins [get_ports {clk rst_n test_mode scan_en scan_in* feed_* bist_* fma_issue*}]
set south_pins [get_ports {res_* scan_out*}]
set excluded {}
foreach span $openings {
    lappend excluded -exclude [format "top:%.3f-%.3f" [lindex $span 0] [lindex $span 1]]
}
set middle [expr {($core_lx + $core_ux) / 2.0}]
set_io_pin_constraint -pin_names [get_ports clk] -region [format "top:%.3f-%.3f" [expr {$middle - 2}] [expr {$middle + 2}]]
set_io_pin_constraint -pin_names [lmap port [get_ports {rst_n test_mode scan_en scan_in* feed_* bist_* fma_issue*}] {get_full_name $port}] -region top:*
set_io_pin_constraint -pin_names [lmap port $south_pins {get_full_name $port}] -region bottom:*
place_pins -hor_layers $top_pin_layer_horizontal -ver_layers $lane_pin_layer {*}$excluded -min_distance 2 -min_distance_in_tracks

# report the plan
set std_area 0.0
foreach cell [get_cells *] {
    set master [[odb::dbBlock_findInst [ord::get_db_block] [get_full_name $cell]] getMaster]
    if {![$master isBlock]} {
        set std_area [expr {$std_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set plan_file [open $build/floorplan.txt w]
puts $plan_file [format "die_um %.3f %.3f" $die_w $die_h]
puts $plan_file [format "core_um %.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy]
puts $plan_file [format "utilization_with_scan %.4f" [expr {($lane_scan_area + $lane_macro_area) / $core_area}]]
puts $plan_file [format "bank_channel_um %.3f" $channel]
close $plan_file
puts [format "lane core %.1f um2, cells %.1f um2 now, %.1f um2 with scan, banks %.1f um2" \
          $core_area $std_area $lane_scan_area $lane_macro_area]

save_stage floorplan
