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

save_stage scan
