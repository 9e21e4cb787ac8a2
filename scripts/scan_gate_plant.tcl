# Clock gate with a working test enable

source [file join [file dirname [info script]] .. flow common setup.tcl]

# read the floorplan to plant in
read_db $::env(SCAN_GATE_SOURCE)
set block [ord::get_db_block]

# move the first tied-low test enable onto the gate's own enable net
set planted ""
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} continue
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
    if {!$tied} continue
    set enable [[$inst findITerm ENA] getNet]
    $test_enable disconnect
    $test_enable connect $enable
    set planted $inst
    break
}
if {$planted eq ""} {
    error "plant: no clock gate with a tied-low test enable in $::env(SCAN_GATE_SOURCE)"
}
puts "plant: [$planted getName] takes its test enable from [[[$planted findITerm SE] getNet] getName]"

write_db $build/floorplan.odb
puts "plant: wrote $build/floorplan.odb"
