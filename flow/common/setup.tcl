# Session set-up for every layout stage

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# Synthesis maps to LVT and RVT alone; layout repair may also take SLVT cells, whose share the
# floorplan check holds under 25% of the cells.
set vts {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc kit_libs {corner} {
    global platform vts vt_names
    set libs {}
    foreach vt $vts {
        set name [dict get $vt_names $vt]
        lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
        lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz
        lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz
        lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# read technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "lane"} {
    set macro_masters [list $lane_bank_master]
} else {
    set macro_masters [list $top_grid_master $top_fifo_master]
}
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
foreach lef [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}] {
    read_lef $lef
}

# From the clock tree on, stages load the slow and the fast corner together, so that hold is
# repaired where it binds. The SRAMs have one typical view, which serves both corners.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach lib_corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
    foreach lib [kit_libs $lib_corner] {
        read_liberty {*}$corner_option $lib
    }
    foreach master $macro_masters {
        read_liberty {*}$corner_option $platform/lib/NLDM/$master.lib
    }
    foreach lib [expr {[info exists ::env(FLOW_EXTRA_LIBS)] ? $::env(FLOW_EXTRA_LIBS) : ""}] {
        read_liberty {*}$corner_option [string map [list _SS. _$lib_corner.] $lib]
    }
}

# bar what the platform bars, and flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICGx*DC*}

# load a saved stage
proc load_stage {name} {
    global build
    read_db $build/$name.odb
}

# wire parasitics
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    # M8 and M9 have no resistance in the platform, which stops drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
    # the platform's clock value is for M1-class wire; the tree will route on M5
    set_wire_rc -clock -layer M5
}

# save a stage as database and DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb and $name.def"
}

# read the mode's constraints
proc read_mode {mode} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(FLOW_SDC)
}
