# Top scan flop swap

source [file join [file dirname [info script]] .. common setup.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

load_stage floorplan

# swap plain flops for mux-D scan flops
# The TAP controller and instruction register keep their asynchronous-reset flops, which have
# no scan twin; test_mode holds their reset inactive.
set swapped [swap_scan_flops scan_en]
set left [get_cells -quiet -filter "ref_name =~ DFF*"]
puts "scan: swapped $swapped flops, [llength $left] stay without scan"
foreach flop $left {
    set master [get_property $flop ref_name]
    puts "scan: not swapped [get_full_name $flop] ($master)"
    if {![string match DFFASR* $master]} {
        error "scan: [get_full_name $flop] has no scan twin"
    }
}

save_stage scan
