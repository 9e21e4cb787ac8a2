# Top-level constraints

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture bist flow}} {
    error "eri_top.sdc: unknown mode $mode"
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

# tck, driven by the same tester clock as clk in shift
if {$mode eq "shift"} {
    set tck_period 10000.0
} else {
    set tck_period 20000.0
}
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup [expr {0.03 * $tck_period}] [get_clocks tck]
set_clock_uncertainty -hold 10.0 [get_clocks tck]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The grid and FIFO SRAMs have a single typical view, so they take 10% each way in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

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

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# records, north
set rec_inputs [get_ports {rec_valid rec_first rec_data*}]
set rec_outputs [get_ports {rec_ready rec_space*}]
set_input_delay {*}$outside -max 440.0 $rec_inputs
set_input_delay {*}$outside -min 0.0 $rec_inputs
set_output_delay {*}$outside -max 440.0 $rec_outputs
set_output_delay {*}$outside -min 0.0 $rec_outputs

# integrals, south
set out_inputs [get_ports out_ready]
set out_outputs [get_ports {out_valid out_first out_last out_data*}]
set_input_delay {*}$outside -max 500.0 $out_inputs
set_input_delay {*}$outside -min 0.0 $out_inputs
set_output_delay {*}$outside -max 500.0 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# AHB-Lite, west
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$outside -max 560.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 560.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# scan, west
# The tester strobes scan_out and drives scan_in only while chains shift, so they get 40% of
# the shift period there. At speed they carry nothing that is read and keep 10% of the period.
if {$mode eq "shift"} {
    set scan_outside [expr {0.40 * $clk_period}]
} else {
    set scan_outside [expr {0.10 * $clk_period}]
}
set_input_delay {*}$outside -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# JTAG, west
set jtag_outside [expr {0.40 * $tck_period}]
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max $jtag_outside [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max $jtag_outside [get_ports {tdo tdo_en}]
set_output_delay {*}$tap_outside -min 0.0 [get_ports {tdo tdo_en}]

# resets
# Both resets are asynchronous at their pins. Each gets a zero delay on its own clock so that
# every path from it is clocked, and the bounds below replace the setup and hold checks.
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$tap_outside 0.0 [get_ports trst_n]

# rst_n enters the reset synchronizer, or in test_mode the distribution register. Bound it
# to one clk period and drop its hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n resets the TAP controller and instruction register asynchronously, with tck stopped.
# Bound its release to one tck period and drop its hold check.
set_max_delay $tck_period -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# crossings between tck and clk
if {$mode ne "shift"} {
    # tck and clk are unrelated outside shift. The BIST request and acknowledge cross through
    # synchronizers, and the status words are held while the synchronized done qualifies them.
    # Bound every crossing to one clk period so that a word settles before it is sampled.
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
    set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]

    # The same crossings have no hold relation between the unrelated clocks.
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}
