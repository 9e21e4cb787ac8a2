# Read-back of the hand-off abstracts and timing models

set views $::env(HANDOFF_DIR)
set db_units 1000.0

read_lef $::env(HANDOFF_TECH_LEF)
foreach level {lane top} {
    read_lef $views/eri_$level.lef
}

# outline, pins and obstructions of each abstract
set db [ord::get_db]
foreach level {lane top} {
    set name eri_$level
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "read-back: $name.lef holds no macro $name"
    }
    set width [expr {[$master getWidth] / $db_units}]
    set height [expr {[$master getHeight] / $db_units}]
    puts "macro $name [$master getType] size $width $height"
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                puts [format "pin %s %s %s %s %s %.3f %.3f %.3f %.3f" $name [$mterm getName] \
                    [$mterm getIoType] [$mterm getSigType] [$layer getName] \
                    [expr {[$box xMin] / $db_units}] [expr {[$box yMin] / $db_units}] \
                    [expr {[$box xMax] / $db_units}] [expr {[$box yMax] / $db_units}]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        puts [format "obs %s %s %.3f %.3f %.3f %.3f" $name [$layer getName] \
            [expr {[$box xMin] / $db_units}] [expr {[$box yMin] / $db_units}] \
            [expr {[$box xMax] / $db_units}] [expr {[$box yMax] / $db_units}]]
    }
}

# each corner's model, with its pins
foreach level {lane top} {
    foreach corner {SS TT FF} {
        set library eri_${level}_$corner
        read_liberty $views/$library.lib
        set cells [get_lib_cells -quiet $library/eri_$level]
        if {[llength $cells] != 1} {
            error "read-back: $library.lib holds no cell eri_$level"
        }
        foreach port [get_lib_pins -quiet $library/eri_$level/*] {
            puts "libpin $library [get_name $port] [get_property $port direction]"
        }
    }
}
puts "read-back of abstracts and models finished"
