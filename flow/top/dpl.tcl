# Top detailed placement

source [file join [file dirname [info script]] .. common setup.tcl]

load_stage spare
read_mode flow
set_wire_values
set_dont_use $dont_use_cells

# legalize, then repair setup with placed wires
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
global_connect
check_placement -verbose

save_stage dpl
write_verilog $build/dpl.v
