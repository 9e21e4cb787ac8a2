# Hand-off views of a routed level

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(HANDOFF_STAGE)
set out $::env(HANDOFF_DIR)
set name eri_$level
set spef $out/$name.spef
file mkdir $out

load_stage $stage

# Write the views without the input driver, whose delay would otherwise enter every arc.
set ::views_without_drivers 1
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]

# extract once, at the slow corner's session
# Extraction alone leaves the timer without wires, so every corner reads the SPEF back.
# ASAP7 has one RC set, which serves every corner. The lane hands off the open extractor's SPEF
# of its eco.def, the file that its own views are timed with.
if {$corner eq "SS"} {
    if {$level eq "lane"} {
        if {$stage ne "eco"} {
            error "handoff: the lane's parasitics are those of eco.def, not of $stage"
        }
        file copy -force $::env(FLOW_LANE_SPEF) $spef
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
}
read_spef $spef
report_parasitic_annotation
report_clock_latency -digits 1

# netlists and abstract, once
if {$corner eq "SS"} {
    write_verilog $out/$name.v
    write_verilog -include_pwr_gnd $out/$name.pg.v
    write_abstract_lef -bloat_occupied_layers $out/$name.lef

    # check that every supply shape of the database is a pin of the abstract
    set block [ord::get_db_block]
    set lef [read [open $out/$name.lef]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        set supply [$bterm getName]
        set shapes 0
        foreach bpin [$bterm getBPins] {
            incr shapes [llength [$bpin getBoxes]]
        }
        set written 0
        if {[regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef - body]} {
            set written [regexp -all {RECT } $body]
        }
        puts "supply $supply: $shapes pin shapes in the database, $written in the abstract"
        if {$written != $shapes} {
            error "handoff: the abstract of $name has $written of the $shapes pin shapes of $supply"
        }
    }
}

# keep the constraints that the model is written with, and check that they set no input driver
set model_constraints $build/handoff_model_$corner.sdc
write_sdc $model_constraints
if {[string first set_driving_cell [read [open $model_constraints]]] >= 0} {
    error "handoff: the constraints of the $corner model of $name set an input driver ($model_constraints)"
}

# timing model of this corner alone
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
puts "wrote ${name}_$corner.lib"
