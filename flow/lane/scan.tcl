# Lane scan flop swap

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage floorplan

# swap plain flops for mux-D scan flops
set plain [llength [get_cells -filter "ref_name =~ DFF*"]]
set swapped [swap_scan_flops scan_en]
set left [get_cells -filter "ref_name =~ DFF*"]
puts "scan: swapped $swapped of $plain flops"
foreach flop $left {
    puts "scan: not swapped [get_full_name $flop] ([get_property $flop ref_name])"
}
if {[llength $left] > 0} {
    error "scan: the lane has [llength $left] flops without a scan twin"
}

# put the inferred clock gates' test enables on scan_en
set gates [connect_gate_test_enables scan_en]
puts "scan: $gates clock gates moved to scan_en"
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set enable [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == SE"]]
    if {[get_full_name $enable] ne "scan_en"} {
        error "scan: [get_full_name $gate] is not enabled by scan_en in shift"
    }
}

save_stage scan
