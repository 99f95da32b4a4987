# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

source [file dirname [info script]]/scan_common.tcl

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

# Serpentine bands of each run
set band [expr {round($scan_band * $dbu)}]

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
