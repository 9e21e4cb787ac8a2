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
# M7 carries the lanes' current from their M6 pins to the M8 straps over up to 30 um, and no M7
# strap may be wider than 0.544 um, so the straps stand close.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.4

# M9 and M8 straps of both nets across the core
# The chip's bumps alternate VDD and VSS along each column and each row, so every 50 um column
# carries a bump of each net. M9 straps of both nets alternate every 3 um, 2 um wide, the widest
# that M8 and M9 allow, and each bump joins the straps of its own net under its landing. With one
# net to a band, each net's bumps stood 100 um apart, and a lane centred on a band of the other
# net dropped 2.05% against the top's share of 1.6%, since its current crossed up to 50 um of M8.
# M8 straps of VDD and VSS alternate every 3 um in the same way, so that no cell or SRAM is more
# than 3 um of M7 from either net. With M8 in bands on the bump rows as well, the FIFO SRAMs lay
# up to 25 um of M7 from one net and dropped 2.6%.
set strap_width 2.0
set strap_step 3.0
set edge_clearance 2.5
foreach layer {M9 M8} {
    add_pdn_stripe -grid core -layer $layer -width $strap_width -spacing [expr {$strap_step - $strap_width}] \
        -pitch [expr {2 * $strap_step}] -offset $edge_clearance
}

# vias; pdngen's default arrays break the cut spacing above M6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 4 -max_columns 4

# lanes: their M6 supply pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells eri_lane \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# grid and FIFO SRAMs: M4 supply bars meet close M5 straps
# With the core's M5 straps alone, the FIFO SRAMs dropped 1.9% against the top's share of 1.6%.
# The core's M5 straps stop at the SRAMs' halo, and the first rails above and below stand on its
# edge. With the full halo there, the rail over the FIFO pair had no via for 26 um and a clock
# buffer on it dropped 2.1% on VSS, so the straps reach half a row closer.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $top_grid_master $top_fifo_master] \
    -halo [list $macro_halo [expr {$macro_halo - 0.5}] $macro_halo [expr {$macro_halo - 0.5}]]
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
