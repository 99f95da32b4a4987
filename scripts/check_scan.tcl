# Scan chain checks, sourced by check_floorplan.tcl with the design loaded

# Cells that a chain link may pass: buffers, delay cells, inverters and the
# gate in front of each scan output
proc passes {master} {
    global scan_out_gate
    set name [$master getName]
    return [expr {[regexp {^sg13g2_(buf|dlygate|inv|clkbuf)} $name] || $name eq $scan_out_gate}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a clock pin, through clock gates, buffers, inverters and
# the functional side of a clock mux
proc clock_port {net} {
    global clock_port_of
    set start [$net getName]
    if {[info exists clock_port_of($start)]} {
        return $clock_port_of($start)
    }
    set port ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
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

# A synchronizer's first stage, by name or because its data comes from a
# register of another clock
proc first_stage {inst} {
    global synchronizer_first_stage
    if {[string match $synchronizer_first_stage [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set clock [$source findITerm CLK]
        if {$clock ne "NULL"} {
            return [expr {[clock_port [$clock getNet]] ne [clock_port [[$inst findITerm CLK] getNet]]}]
        }
        if {![regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# Whether a net comes through buffers from a port
proc from_port {net port} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Whether a net comes through buffers from a gate that holds it at 0
# outside shift
proc gated {net} {
    global scan_out_gate scan_enable_port
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $scan_out_gate} {
            return [expr {[from_port [[$inst findITerm A] getNet] $scan_enable_port]
                || [from_port [[$inst findITerm B] getNet] $scan_enable_port]}]
        }
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Ends of a chain link: scan data pins, lockup inputs, a block's scan inputs
# and scan outputs behind the net, with the inversions on the way
proc link_ends {net} {
    global scan_flop lockup_cell scan_in_port scan_out_port
    set ends {}
    set queue [list [list $net 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match "$scan_out_port\\\[*" [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName] $inverted]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master getName] eq $scan_flop && $pin eq "SCD"} {
                lappend ends [list flop $inst $inverted]
            } elseif {[$master getName] eq $lockup_cell && $pin eq "D"} {
                lappend ends [list lockup $inst $inverted]
            } elseif {[$master isBlock] && [string match "$scan_in_port\\\[*" $pin]} {
                lappend ends [list group $iterm $inverted]
            } elseif {[passes $master]} {
                set flip [string match sg13g2_inv* [$master getName]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
                    }
                }
            }
        }
    }
    return $ends
}

# A group's chain is cut into segments; the top's chains pass segment k of
# every group in column order, between a west and an east part of its own
if {[info exists scan_chains]} {
    set chain_count $scan_chains
    set groups $group_instances
} else {
    set chain_count $scan_segments
    set groups {}
}
set inputs 0
foreach bterm [$block getBTerms] {
    if {[string match "$scan_in_port\\\[*" [$bterm getName]]} {
        incr inputs
    }
}
if {$inputs != $chain_count} {
    fail "scan: the design has $inputs scan inputs, the settings $chain_count chains"
}

# Trace each chain
set flops_in_chains {}
set whole 0
set lockup_count 0
for {set k 0} {$k < $chain_count} {incr k} {
    set name "$scan_in_port\[$k\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan: $name is missing or unconnected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set parts {}
    set passed {}
    set previous ""
    set previous_kind ""
    set previous_domain ""
    set inverted 0
    set ended ""
    while {$ended eq ""} {
        set ends [link_ends $net]
        if {[llength $ends] != 1} {
            fail "scan: chain $k reaches [llength $ends] chain pins after [expr {$previous eq "" ? $name : [$previous getName]}]"
            break
        }
        lassign [lindex $ends 0] kind target flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            set ended $target
            break
        }
        if {$kind eq "group"} {
            set group [$target getInst]
            set next [lindex $groups [llength $passed]]
            if {[$group getName] ne $next} {
                fail "scan: chain $k enters [$group getName] where $next is next"
                break
            }
            if {[[$target getMTerm] getName] ne $name} {
                fail "scan: chain $k enters [$group getName] at [[$target getMTerm] getName]"
            }
            if {$previous_kind ni {lockup group}} {
                fail "scan: chain $k enters [$group getName] without a lockup latch"
            }
            if {$previous_kind eq "lockup" && ![gated [$target getNet]]} {
                fail "scan: chain $k enters [$group getName] without a gate on $scan_enable_port"
            }
            lappend passed [$group getName]
            lappend parts $length
            set length 0
            set previous $group
            set previous_kind group
            set previous_domain ""
            set net [[$group findITerm "$scan_out_port\[$k\]"] getNet]
            if {$net eq "NULL"} {
                fail "scan: [$group getName] drives nothing from $scan_out_port\[$k\]"
                break
            }
            continue
        }
        set domain [clock_port [[$target findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]] getNet]]
        if {$kind eq "flop"} {
            if {[dict exists $flops_in_chains [$target getName]]} {
                fail "scan: [$target getName] is in chains [dict get $flops_in_chains [$target getName]] and $k"
                break
            }
            dict set flops_in_chains [$target getName] $k
            if {$previous_kind eq "flop" && $domain ne $previous_domain} {
                fail "scan: chain $k goes from $previous_domain to $domain at [$target getName] without a lockup latch"
            }
            if {$previous_kind eq "" && [info exists scan_port_clock] && $domain ne $scan_port_clock} {
                fail "scan: chain $k starts on $domain, not $scan_port_clock"
            }
            if {$previous_kind eq "" && [llength $groups] && ![gated [[$target findITerm SCD] getNet]]} {
                fail "scan: chain $k takes $name without a gate on $scan_enable_port"
            }
            incr length
        } else {
            incr lockup_count
            if {$previous_kind ne "flop"} {
                fail "scan: lockup [$target getName] in chain $k does not follow a flop"
            } elseif {$domain ne $previous_domain} {
                fail "scan: lockup [$target getName] in chain $k is clocked by $domain, not $previous_domain"
            } elseif {[first_stage $previous]} {
                fail "scan: chain $k leaves the synchronizer stage [$previous getName] through a lockup latch"
            }
            if {[[$target findITerm RESET_B] getNet] eq "NULL"} {
                fail "scan: lockup [$target getName] has its reset open"
            }
        }
        set previous $target
        set previous_kind $kind
        set previous_domain $domain
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "scan: [$target getName] in chain $k drives nothing"
            break
        }
    }
    if {$ended eq ""} {
        continue
    }
    lappend parts $length
    if {$ended ne "$scan_out_port\[$k\]"} {
        fail "scan: chain $k leaves at $ended"
    }
    if {[llength $passed] != [llength $groups]} {
        fail "scan: chain $k passes [llength $passed] of [llength $groups] groups"
    }
    if {![llength $groups] && $previous_kind ne "lockup"} {
        fail "scan: segment $k ends without a lockup latch"
    }
    if {[llength $groups] && ($previous_kind ne "flop" || $previous_domain ne $scan_port_clock)} {
        fail "scan: chain $k does not end on a $scan_port_clock register"
    } elseif {[llength $groups] && [first_stage $previous]} {
        fail "scan: chain $k ends on the synchronizer stage [$previous getName]"
    }
    if {$inverted} {
        fail "scan: chain $k inverts"
    }
    for {set part 0} {$part < [llength $parts]} {incr part} {
        lappend part_lengths($part) [lindex $parts $part]
    }
    incr whole
}

set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        incr scan_total
        if {![dict exists $flops_in_chains [$inst getName]]} {
            if {[incr unchained] <= 5} {
                fail "scan: [$inst getName] is in no chain"
            }
        }
    }
}

# Each part of the chains, the whole segment in a group and the west and
# east parts at the top, is balanced to one flop
set spans {}
foreach part [lsort -integer [array names part_lengths]] {
    set shortest [tcl::mathfunc::min {*}$part_lengths($part)]
    set longest [tcl::mathfunc::max {*}$part_lengths($part)]
    if {$longest > 0} {
        lappend spans "$shortest to $longest"
    }
    if {$longest - $shortest > 1} {
        fail "scan: parts $part of the chains hold $shortest to $longest flops, not balanced"
    }
}
puts "scan: $whole chains through [llength $groups] groups, [join $spans " and "] flops in their parts, [dict size $flops_in_chains] of $scan_total flops, $lockup_count lockup latches"
if {$whole != $chain_count} {
    fail "scan: $whole whole chains, not $chain_count"
}

# Every scan enable hangs on scan_en through buffers and pairs of inverters
set enables 0
set bare 0
set deepest_enable 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set net [[$inst findITerm SCE] getNet]
    set inverted 0
    set seen {}
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || [dict exists $seen [$net getName]]
            || ![regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName] -> kind]} {
            set net NULL
            break
        }
        dict set seen [$net getName] 1
        set inverted [expr {$inverted ^ ($kind eq "inv")}]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[dict size $seen] > $deepest_enable} {
        set deepest_enable [dict size $seen]
    }
    if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne $scan_enable_port} {
        if {[incr bare] <= 5} {
            fail "scan: the scan enable of [$inst getName] does not come from $scan_enable_port"
        }
        continue
    }
    incr enables
}
set port_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan: $enables scan enables behind $scan_enable_port, which drives $port_loads pins, through at most $deepest_enable cells"
if {$port_loads > 8} {
    fail "scan: $scan_enable_port drives $port_loads pins without a buffer tree"
}
