# Procedures of scan stitching, shared by the levels

# Clock port behind a clock pin, through clock gates, buffers and the
# functional side of a clock mux
proc clock_port {net} {
    global clock_port_of
    set start [$net getName]
    if {[info exists clock_port_of($start)]} {
        return $clock_port_of($start)
    }
    set port ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A A0} {
            set next [$inst findITerm $pin]
            if {$next ne "NULL"} {
                break
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net [$next getNet]
    }
    set clock_port_of($start) $port
    return $port
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A run of one domain is a serpentine from north to south in bands across
# the stripe. It must not end on a synchronizer's first stage, whose output
# would then leave through a latch or a port, so such a flop changes place
# with the last other flop of the run.
proc run_order {members} {
    global band synchronizer_first_stage
    set rows {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $band}]
        lappend rows [list $member $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lmap entry [lsort -integer -index 1 -decreasing [lsort -integer -index 2 $rows]] {lindex $entry 0}]
    set last [expr {[llength $ordered] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match $synchronizer_first_stage [[lindex $ordered $index 0] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: a run holds only synchronizer first stages"
    }
    set keep [lindex $ordered $index]
    lset ordered $index [lindex $ordered $last]
    lset ordered $last $keep
    return $ordered
}

# Lockup latch on the clock of the flop before it, transparent while that
# clock is low, so that the next domain or level takes the bit half a cycle
# later whatever the skew between them
proc add_lockup {name flop data} {
    global block db lockup_cell tie_high_cell
    set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
    set tie [odb::dbInst_create $block [$db findMaster $tie_high_cell] ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set output [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    [$latch findITerm D] connect $data
    [$latch findITerm Q] connect $output
    lassign [$flop getLocation] x y
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    return $output
}

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL drives each scan output with a constant, which the chain's end
# replaces; the constant's buffer and tie cell go if nothing else uses them
proc free_output {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        $iterm disconnect
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        set loads 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                incr loads
            }
        }
        if {$loads} {
            continue
        }
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set users [$input getITerms]
            if {[llength $users] == 1 && [[lindex $users 0] isOutputSignal] && ![llength [$input getBTerms]]} {
                odb::dbInst_destroy [[lindex $users 0] getInst]
                odb::dbNet_destroy $input
            }
        }
    }
}

