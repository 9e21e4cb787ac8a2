# Lane power grid

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps; the M6 straps are the lane's supply pins for the top
define_pdn_grid -name core -voltage_domains CORE -pins $lane_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# banks: their M4 supply bars meet the M5 straps
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $lane_bank_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
# Use one cut per bank via, which keeps its M4 pad 46 nm long instead of 104 nm. The banks have no
# layout in the GDS, so a two-cut pad on a strap at the pin edge stood alone 36 nm from the end of
# a pin wire, under the 40 nm that M4.S.2 asks for.
add_pdn_connect -grid banks -layers {M4 M5} -max_columns 1

pdngen

# every supply pin must reach the grid
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
