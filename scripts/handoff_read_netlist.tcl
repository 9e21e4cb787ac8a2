# Read-back of a hand-off netlist with power pins

set name eri_$::env(READ_LEVEL)

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}
puts "netlist begin $::env(READ_NETLIST)"
read_verilog $::env(READ_NETLIST)
link_design $name
puts "netlist end"

puts "cells [llength [get_cells *]]"
foreach port [get_ports *] {
    puts "port [get_full_name $port] [get_property $port direction]"
}
