# Synthesis of one level

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set threads  $::env(THREADS)

set_thread_count $threads

# read slow-corner cells, macros last
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
set_dont_use $::env(SYNTH_DONT_USE)

# keep registers by name and polarity for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# keep units as modules so cells can be counted by unit
set_keep_hierarchy -all -across

set blackboxes {}
foreach box $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $box }
read_rtl -top $top {*}$blackboxes -ignore_assertions {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep every clock gate that the RTL places
# An always-enabled gate, such as a lane's root gate, is otherwise removed, and its registers
# then sit on another clock than in the RTL.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# keep the kit cells that the RTL places for the reset bypass
# Merged into the logic around them, they let the raw reset pin reach a register through gates
# that test_mode low no longer blocks.
foreach master {AO22x1_ASAP7_75t_R INVx1_ASAP7_75t_R} {
    set placed [get_cells -hierarchical -filter "ref_name == $master"]
    if {[llength $placed]} {
        set_dont_touch $placed
    }
}

# turn wide register enables into clock gates where the level asks for it
if {[info exists ::env(SYNTH_CLOCK_GATE_BITS)] && $::env(SYNTH_CLOCK_GATE_BITS) ne ""} {
    set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_BITS)
}

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_cell_usage -flat > $out_dir/synth_cells_flat.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist -flat $out_dir/synth.v
