# Picture of a saved stage

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)

# read views and the stage's DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach master {fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} { read_lef $platform/lef/$master.lef }
foreach lef [expr {[info exists ::env(FLOW_EXTRA_LEFS)] ? $::env(FLOW_EXTRA_LEFS) : ""}] { read_lef $lef }
read_def $::env(FLOW_IMAGE_DEF)

# draw cells, macros and pins, without wires
set options {}
foreach {control value} {
    "Nets/Signal" false "Nets/Clock" false "Nets/Power" false "Nets/Ground" false
    "Layers/*" false "Misc/Instances/Pins" false
    "Misc/Instances/Names" true "Misc/Scale bar" true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution $::env(FLOW_IMAGE_RESOLUTION) {*}$options $::env(FLOW_IMAGE)
