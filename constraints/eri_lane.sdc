# Lane partition constraints

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture bist flow}} {
    error "eri_lane.sdc: unknown mode $mode"
}

# clk
if {$mode eq "shift"} {
    set clk_period 10000.0
} else {
    set clk_period 1111.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The scratch banks have a single typical view, so they take 10% each way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# test controls
# The layout flow reads mode flow: at-speed clocks with both test controls free, so that shift
# paths are repaired for hold as well.
# test_mode is a pin that the tester holds for the whole of a test, and low in functional use.
# scan_en is high only while chains shift, so each mode sees it as a constant.
if {$mode eq "func" || $mode eq "bist"} {
    # test_mode and scan_en are tied low outside test
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # shift: test_mode high, scan_en high
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "capture"} {
    # capture: test_mode high, scan_en low for the capture pulse
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views of a hardened level are written with views_without_drivers set, because the
# driver's delay would otherwise enter every arc of the view.
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# port budgets
# Lane inputs come from hub registers over the top's channels and outputs go to hub
# registers, so 600 ps of each input's period and 550 ps of each output's lie outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_outside 600.0
set output_outside 550.0

set lane_inputs [get_ports {rst_n feed_valid feed_data* res_ready bist_start bist_select* scan_in*}]
set lane_outputs [get_ports {feed_credit res_valid res_last res_data* fma_issue* bist_busy bist_done bist_fail* bist_address* scan_out*}]
set_input_delay {*}$outside -max $input_outside $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs
set_output_delay {*}$outside -max $output_outside $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
