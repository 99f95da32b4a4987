# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Clock port behind a clock pin, through clock gates and buffers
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
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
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

# Scan flops with their place and domain
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port behind [$inst getName]"
    }
    lassign [center $inst] x y
    lappend flops [list $inst $x $y $clock]
}
set count [llength $flops]
if {$count < $scan_segments} {
    error "scan stitch: $count scan flops for $scan_segments segments"
}

# Segments: stripes of equal count from west to east, so that segment k lies
# under scan_in[k]; the first (count mod segments) stripes take one flop more
set flops [lsort -integer -index 1 $flops]
set base [expr {$count / $scan_segments}]
set extra [expr {$count % $scan_segments}]
set first 0
for {set k 0} {$k < $scan_segments} {incr k} {
    set size [expr {$base + ($k < $extra ? 1 : 0)}]
    set stripe($k) [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
}

# A run of one domain is a serpentine from north to south in bands across
# the stripe. It must not end on a synchronizer's first stage, whose output
# would then leave through a latch or a port, so such a flop changes place
# with the last other flop of the run.
set band [expr {round($scan_band * $dbu)}]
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

# Stitch each segment: scan_in[k], the domain runs with a lockup latch
# between them, the run of the scan ports' clock first and the others from
# north to south, a lockup latch at the end, and scan_out[k] behind a gate
# that holds it at 0 outside shift. The added cells are dont_touch, because
# the repairs would take the gate and buffer, constant in the functional
# mode, for logic to simplify.
set lockups 0
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-8s %6s %8s %s" segment flops lockups domains]
for {set k 0} {$k < $scan_segments} {incr k} {
    set runs {}
    foreach member $stripe($k) {
        dict lappend runs [lindex $member 3] $member
    }
    set ranked {}
    dict for {clock members} $runs {
        set north [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]]
        lappend ranked [list $clock [expr {double($north) / [llength $members]}]]
    }
    set order [lmap entry [lsort -real -index 1 -decreasing $ranked] {lindex $entry 0}]
    if {[dict exists $runs $scan_port_clock]} {
        set order [linsert [lsearch -all -inline -not -exact $order $scan_port_clock] 0 $scan_port_clock]
    }
    # Each scan port gets its buffer here, since the repairs leave a port
    # that is constant in the functional mode without one
    set input_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_in_buffer_$k]
    set data [odb::dbNet_create $block scan_in_buffered_$k]
    [$input_buffer findITerm A] connect [port_net "$scan_in_port\[$k\]"]
    [$input_buffer findITerm X] connect $data
    set previous ""
    set domains {}
    set latches 0
    foreach clock $order {
        if {$previous ne ""} {
            set data [add_lockup scan_lockup_${k}_$latches $previous $data]
            incr latches
        }
        foreach member [run_order [dict get $runs $clock]] {
            set flop [lindex $member 0]
            set input [$flop findITerm SCD]
            $input disconnect
            $input connect $data
            set data [[$flop findITerm Q] getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm Q] connect $data
            }
            set previous $flop
        }
        lappend domains $clock:[llength [dict get $runs $clock]]
    }
    set data [add_lockup scan_lockup_${k}_$latches $previous $data]
    incr latches

    set output [port_net "$scan_out_port\[$k\]"]
    free_output $output
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] scan_out_gate_$k]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_out_buffer_$k]
    set gated [odb::dbNet_create $block scan_out_gated_$k]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    lassign [$previous getLocation] x y
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
    }
    set pin [[lindex [[$block findBTerm "$scan_in_port\[$k\]"] getBPins] 0] getBBox]
    $input_buffer setLocation [$pin xMin] [$pin yMin]
    foreach inst [list $input_buffer $gate $buffer] {
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }

    incr lockups $latches
    puts $report [format "%-8d %6d %8d %s" $k [llength $stripe($k)] $latches [join $domains " "]]
}
close $report
global_connect
puts "scan stitch: $count flops in $scan_segments segments of $base or [expr {$base + 1}], $lockups lockup latches"
