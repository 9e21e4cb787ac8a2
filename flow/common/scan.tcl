# Scan flop swap and stitching by location

proc block {} { ord::get_db_block }

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan_twin {master} {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { return SDFHx${size}_ASAP7_75t_$vt }
    if {[regexp {^DFFLQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { return SDFLx${size}_ASAP7_75t_$vt }
    return ""
}

# Replace every plain flop by its scan twin under the same name. Both have only QN with the
# same polarity, so D, CLK and QN keep their nets; SE goes to scan_en, SI waits for stitching.
proc swap_scan_flops {scan_en_port} {
    set db [ord::get_db]
    set scan_en [port_net $scan_en_port]
    set swapped 0
    foreach inst [[block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set master [$db findMaster $twin]
        if {$master eq "NULL"} { error "scan: no master $twin" }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create [block] $master $name]
        foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
        [$scan findITerm SE] connect $scan_en
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

# Put the test enable of every clock gate that synthesis inferred on scan_en, so that shift
# clocks every register behind it. Synthesis ties those pins low.
proc connect_gate_test_enables {scan_en_port} {
    set scan_en [port_net $scan_en_port]
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {$net eq $scan_en} continue
        if {$net eq "NULL" || ![tied_low $net]} {
            error "scan: [$inst getName] has its test enable on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
        $iterm disconnect
        $iterm connect $scan_en
        incr moved
        drop_idle_tie $net
    }
    return $moved
}

proc tied_low {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

# Remove a tie cell whose net has no load left
proc drop_idle_tie {net} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

proc scan_flops {} {
    set flops {}
    foreach inst [[block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

proc inst_x {inst} { lindex [$inst getLocation] 0 }
proc inst_y {inst} { lindex [$inst getLocation] 1 }

# Cut the flops into count chains of equal length, in vertical strips from west to east, each
# walked north to south so that it starts near a north scan-in pin and ends near a south one.
proc chain_by_strips {flops count} {
    set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
    set total [llength $by_x]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * $total / $count}]
        set strip [lrange $by_x $start [expr {$end - 1}]]
        lappend chains [lsort -command {apply {{a b} {
            set dy [expr {[inst_y $b] - [inst_y $a]}]
            expr {$dy != 0 ? $dy : [inst_x $a] - [inst_x $b]}
        }}} $strip]
        set start $end
    }
    return $chains
}

proc ports_by_x {pattern} {
    set ports {}
    foreach bterm [[block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ports [list [$box xCenter] [$bterm getName]]
        }
    }
    lmap entry [lsort -integer -index 0 $ports] { lindex $entry 1 }
}

# Free an output port from the constant that the RTL ties it to
proc release_output {port} {
    set net [port_net $port]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} { set used 1 }
            }
            if {!$used} { odb::dbInst_destroy $inst }
        }
    }
    return $net
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "scan: cannot create $name" }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Drive a port from a flop through a buffer of its own
proc drive_port {port from_net x y} {
    global scan_buffer_master
    set net [release_output $port]
    set buffer [new_cell $scan_buffer_master "scan_out_buf_[string map {[ _ ] _} $port]" $x $y]
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
}

# Link the flops of one chain from a net and return the net of the last QN
proc link_flops {from_net flops} {
    set net $from_net
    foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [pin_net $flop QN]
    }
    return $net
}

proc write_chains {file chains} {
    set out [open $file w]
    puts $out "# chain scan_in scan_out flops inversions"
    foreach chain $chains {
        dict with chain {
            set total [expr {[info exists length] ? $length : [llength $flops]}]
            puts $out "chain $index $scan_in $scan_out $total $inversions"
            foreach flop $flops { puts $out "  $flop" }
        }
    }
    close $out
}

proc chain_spread {lengths} {
    set low [tcl::mathfunc::min {*}$lengths]
    set high [tcl::mathfunc::max {*}$lengths]
    expr {$low > 0 ? double($high - $low) / $low : 1.0}
}
