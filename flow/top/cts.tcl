# Top clock tree and timing repair

# time the slow and the fast corner together
set ::env(FLOW_CORNERS) {SS FF}
source [file join [file dirname [info script]] .. common setup.tcl]

load_stage dpl
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

# build the trees of clk and tck on the legal placement
# The lanes' and SRAMs' clock pins carry their insertion delay in their views, and the tree
# balances the top's registers against it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]
repair_clock_nets

# Delay the grid SRAMs' clock by one buffer at the pin. The tree clocks them behind the Boys
# unit's clock gate about 80 ps before the slave's flops at the west end, whose paths to the
# SRAMs' address pins are the top's longest; their read data keep about 400 ps of setup slack,
# and the hold repair below covers their inputs.
set grid_clock_delay_master BUFx4_ASAP7_75t_L
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $top_grid_master} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set name [$inst getName]
    set unit [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $grid_clock_delay_master -load_pins [get_pins $name/clk] \
                    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
                    -buffer_name grid_clock_delay -net_name grid_clock_delay]
    [$pin getNet] setSigType CLOCK
    puts "cts: [get_full_name $buffer] ($grid_clock_delay_master) before $name/clk"
}
detailed_placement

# count port budgets from the built tree
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# repair setup, then hold at both corners
repair_design
# The top repairs setup with 50 ps in hand, because its Boys FMA paths and the slave's response
# lost 20 to 40 ps between the estimates and the extracted layout (record r31).
set top_setup_margin 50
repair_timing -setup -setup_margin $top_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage cts
