# Floorplan, scan and layer settings

# utilization
set util_target 0.52
set util_tolerance 0.02
set util_growth 0.08
set util_tolerance_top 0.12

# strip
set strip_aspect 5.0
set channel_between 10.0
set channel_north 10.0
set channel_south 10.0
set macro_halo 2.0
set west_min_width 8.0

# lane
set lane_core_margin 1.08
set lane_bank_channel_min 8.0
set lane_bank_master fakeram7_256x32
set lane_top_layer M6
set lane_pin_layer M5

# top
set top_grid_master fakeram_256x128
set top_fifo_master fakeregfile_128x64
set top_signal_layer M7
set top_pin_layers_vertical {M5 M7}
set top_pin_layer_horizontal M4
set top_west_units {u_ahb u_tap u_bist u_reset_sync}
set top_boys_units {u_boys u_grid_bist}
set top_dispatch_units {u_dispatch u_outfifo u_fifo_bist}
set bump_pitch 50.0
set top_die_width 659.016

# scan
set chain_balance 0.02
set chain_max_length 400
set lockup_master DLLx1_ASAP7_75t_R
set scan_buffer_master BUFx2_ASAP7_75t_R

# placement
set slvt_share_max 0.25
set place_density 0.62
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 15
set setup_margin 5

# routing
set lane_routing_layers M2-M6
set top_routing_layers M2-M7
set clock_routing_bottom M4
set routing_adjustment 0.25
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
