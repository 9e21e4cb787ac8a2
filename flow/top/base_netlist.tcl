# Routed netlist of the ECO's start

source [file join [file dirname [info script]] .. common setup.tcl]

read_db $::env(FLOW_ECO_BASE)
write_verilog $build/base.v
