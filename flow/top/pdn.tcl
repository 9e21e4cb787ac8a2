# Top power grid

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5/M6 straps where the top's own cells stand, M7 over everything
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 straps on the bump pitch, VDD and VSS alternating
set strap_width 1.6
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing [expr {$bump_pitch - $strap_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_pitch / 2.0 - $strap_width / 2.0}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_pitch - $strap_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$bump_pitch / 2.0 - $strap_width / 2.0}]

# vias; pdngen's default arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eri_lane \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# grid and FIFO SRAMs: M4 supply bars meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $top_grid_master $top_fifo_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
