# Scan chains of the top, stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

source [file dirname [info script]]/scan_common.tcl

# The column of groups splits the top's flops into a west and an east side.
# Global placement can leave a flop whose loads lie on both sides over the
# column, where legalization moves it out later; it joins the nearer side.
set column_west {}
set column_east {}
foreach name $group_instances {
    set box [[$block findInst $name] getBBox]
    lappend column_west [$box xMin]
    lappend column_east [$box xMax]
}
set column_west [tcl::mathfunc::min {*}$column_west]
set column_east [tcl::mathfunc::max {*}$column_east]

set sides {west {} east {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan stitch: no clock port behind [$inst getName]"
    }
    lassign [center $inst] x y
    if {$x < $column_west} {
        dict lappend sides west [list $inst $x $y $clock]
    } elseif {$x > $column_east} {
        dict lappend sides east [list $inst $x $y $clock]
    } elseif {$x - $column_west < $column_east - $x} {
        dict lappend sides west [list $inst $x $y $clock]
        puts "scan stitch: [$inst getName] lies over the column before legalization, joins the west side"
    } else {
        dict lappend sides east [list $inst $x $y $clock]
        puts "scan stitch: [$inst getName] lies over the column before legalization, joins the east side"
    }
}

# Each side is cut into bands of equal count from north to south, and chain
# k takes band k of each side; the first (count mod chains) bands take one
# flop more
dict for {side members} $sides {
    set count [llength $members]
    if {$count < $scan_chains} {
        error "scan stitch: $count scan flops on the $side side for $scan_chains chains"
    }
    set members [lsort -integer -decreasing -index 2 $members]
    set base [expr {$count / $scan_chains}]
    set extra [expr {$count % $scan_chains}]
    set first 0
    for {set k 0} {$k < $scan_chains} {incr k} {
        set size [expr {$base + ($k < $extra ? 1 : 0)}]
        set part($side,$k) [lrange $members $first [expr {$first + $size - 1}]]
        incr first $size
    }
}

# A domain run that would hold only synchronizer first stages, which must
# not end a run, joins the nearest band where that domain has other flops
proc first_stages_alone {members clock} {
    global synchronizer_first_stage
    set alone {}
    foreach member $members {
        if {[lindex $member 3] ne $clock} {
            continue
        }
        if {![string match $synchronizer_first_stage [[lindex $member 0] getName]]} {
            return {}
        }
        lappend alone $member
    }
    return $alone
}

foreach side {west east} {
    for {set k 0} {$k < $scan_chains} {incr k} {
        foreach clock [lsort -unique [lmap member $part($side,$k) {lindex $member 3}]] {
            set alone [first_stages_alone $part($side,$k) $clock]
            if {![llength $alone]} {
                continue
            }
            set target -1
            for {set step 1} {$step < $scan_chains && $target < 0} {incr step} {
                foreach other [list [expr {$k + $step}] [expr {$k - $step}]] {
                    if {$other < 0 || $other >= $scan_chains} {
                        continue
                    }
                    if {[lsearch -index 3 $part($side,$other) $clock] >= 0 &&
                        ![llength [first_stages_alone $part($side,$other) $clock]]} {
                        set target $other
                        break
                    }
                }
            }
            if {$target < 0} {
                error "scan stitch: the $side side has only synchronizer first stages on $clock"
            }
            set kept {}
            foreach member $part($side,$k) {
                if {$member ni $alone} {
                    lappend kept $member
                }
            }
            lappend part($side,$target) {*}$alone

            # As many flops go back, the ones of the target nearest to band k
            # in a domain that band k keeps, so the chains stay balanced
            set domains [lsort -unique [lmap member $kept {lindex $member 3}]]
            set centre [expr {[tcl::mathop::+ {*}[lmap member $kept {lindex $member 2}]] / double([llength $kept])}]
            set candidates {}
            foreach member $part($side,$target) {
                if {[lindex $member 3] in $domains && $member ni $alone
                    && ![string match $synchronizer_first_stage [[lindex $member 0] getName]]} {
                    lappend candidates [list $member [expr {abs([lindex $member 2] - $centre)}]]
                }
            }
            set back [lmap entry [lrange [lsort -real -index 1 $candidates] 0 [llength $alone]-1] {lindex $entry 0}]
            if {[llength $back] != [llength $alone]} {
                error "scan stitch: band $target of the $side side has no [llength $alone] flops to give back to band $k"
            }
            set rest {}
            foreach member $part($side,$target) {
                if {$member ni $back} {
                    lappend rest $member
                }
            }
            set part($side,$target) $rest
            set part($side,$k) [concat $kept $back]
            puts "scan stitch: [llength $alone] $clock first stages of the $side band $k join band $target, which gives back [llength $back] flops"
        }
    }
}

# Serpentine bands of each run
set band [expr {round($scan_band * $dbu)}]

# The domain runs of one band in the settings' order of domains, with a
# lockup latch between runs. Returns the net after the last flop, the last
# flop and the runs, and counts the latches in the caller's variable.
proc stitch_band {members data name latches_var} {
    global scan_domains
    upvar $latches_var latches
    set runs {}
    foreach member $members {
        dict lappend runs [lindex $member 3] $member
    }
    set order {}
    foreach clock $scan_domains {
        if {[dict exists $runs $clock]} {
            lappend order $clock
        }
    }
    foreach clock [dict keys $runs] {
        if {$clock ni $order} {
            error "scan stitch: $clock is not among the scan domains $scan_domains"
        }
    }
    set previous ""
    set domains {}
    foreach clock $order {
        if {$previous ne ""} {
            set data [add_lockup ${name}_$latches $previous $data]
            incr latches
        }
        foreach member [run_order [dict get $runs $clock]] {
            set flop [lindex $member 0]
            set input [$flop findITerm SCD]
            $input disconnect
            $input connect $data
            set data [[$flop findITerm Q] getNet]
            if {$data eq "NULL"} {
                set data [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
                [$flop findITerm Q] connect $data
            }
            set previous $flop
        }
        lappend domains $clock:[llength [dict get $runs $clock]]
    }
    return [list $data $previous $domains]
}

# The first group's scan input is tied low in the RTL, and the others follow
# the group above. A tie cell, which has no input, goes once nothing reads it.
proc take_input {iterm data} {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$data getName]} {
        return
    }
    $iterm disconnect
    $iterm connect $data
    if {$old eq "NULL" || [llength [$old getBTerms]]} {
        return
    }
    set users [$old getITerms]
    if {[llength $users] != 1} {
        return
    }
    set driver [[lindex $users 0] getInst]
    foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
            return
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
}

# A cell placed beside an instance, dont_touch, as in the group
proc place_beside {inst place} {
    lassign [$place getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}

# A gate that holds a chain link at 0 outside shift; returns the gated net
proc enable_gate {name data place} {
    global block db scan_out_gate scan_enable
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] $name]
    set gated [odb::dbNet_create $block ${name}_out]
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    place_beside $gate $place
    return $gated
}

# Stitch each chain: scan_in[k] behind a gate, the west band, a lockup latch
# and a gate, segment k of every group from north to south, the east band,
# and scan_out[k] behind a gate. The latch after the west band lets the
# first group take its bit half a cycle later, as each group's own segment
# ends. The gates hold every link that enters a band or a group at 0
# outside shift: the group's constraints hold its scan inputs at 0 there,
# as every group gates its scan outputs, and the top's scan inputs need no
# value outside test.
set lockups 0
set report [open $build_dir/scan_chains.txt w]
puts $report [format "%-6s %6s %6s %8s %s" chain west east lockups domains]
for {set k 0} {$k < $scan_chains} {incr k} {
    set input_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_in_buffer_$k]
    set data [odb::dbNet_create $block scan_in_buffered_$k]
    [$input_buffer findITerm A] connect [port_net "$scan_in_port\[$k\]"]
    [$input_buffer findITerm X] connect $data
    set pin [[lindex [[$block findBTerm "$scan_in_port\[$k\]"] getBPins] 0] getBBox]
    $input_buffer setLocation [$pin xMin] [$pin yMin]
    $input_buffer setPlacementStatus PLACED
    $input_buffer setDoNotTouch 1
    set data [enable_gate scan_in_gate_$k $data $input_buffer]
    set latches 0

    lassign [stitch_band $part(west,$k) $data scan_lockup_$k latches] data last west_domains
    set data [add_lockup scan_lockup_${k}_$latches $last $data]
    incr latches
    set data [enable_gate scan_group_gate_$k $data $last]

    foreach name $group_instances {
        set group [$block findInst $name]
        take_input [$group findITerm "$scan_in_port\[$k\]"] $data
        set output [$group findITerm "$scan_out_port\[$k\]"]
        set data [$output getNet]
        if {$data eq "NULL"} {
            set data [odb::dbNet_create $block ${name}_scan_out_$k]
            $output connect $data
        }
    }

    lassign [stitch_band $part(east,$k) $data scan_lockup_$k latches] data last east_domains

    set output [port_net "$scan_out_port\[$k\]"]
    free_output $output
    set gated [enable_gate scan_out_gate_$k $data $last]
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_out_buffer_$k]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $output
    place_beside $buffer $last

    incr lockups $latches
    puts $report [format "%-6d %6d %6d %8d %s" $k [llength $part(west,$k)] [llength $part(east,$k)] $latches \
        [join [concat $west_domains [list groups] $east_domains] " "]]
}
close $report
global_connect
puts "scan stitch: [llength [dict get $sides west]] west and [llength [dict get $sides east]] east flops in $scan_chains chains through [llength $group_instances] groups, $lockups lockup latches"
