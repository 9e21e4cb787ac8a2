# Hand-off netlist, parasitics and constraints of a routed level

source [file join [file dirname [info script]] setup.tcl]

load_stage eco
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_wire_values

# extract with the kit's rules; ASAP7 has one RC set, which serves every corner
file mkdir $build/export
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/export/$level.spef
write_verilog $build/export/$level.v
write_verilog -include_pwr_gnd $build/export/$level.pg.v
write_sdc $build/export/$level.sdc
