# Flat hand-off SDC of a level in one mode, port budgets written as numbers
# tclsh scripts/handoff_sdc.tcl SETTINGS MODE OUTPUT_FOLDER CORNER ARRIVALS ...

if {[llength $argv] < 5 || [llength $argv] % 2 == 0} {
    puts stderr "usage: tclsh scripts/handoff_sdc.tcl SETTINGS MODE OUTPUT_FOLDER CORNER ARRIVALS ..."
    exit 2
}
lassign $argv settings mode output_folder
set corner_arrivals [lrange $argv 3 end]

# Design name and the mode's files, from the layout settings
set reader [interp create]
$reader eval [list source $settings]
set design_top [$reader eval {set design_top}]
if {![$reader eval [list info exists ${mode}_sdc]]} {
    error "$settings gives no ${mode}_sdc"
}
set sdc_files [$reader eval [list set ${mode}_sdc]]
interp delete $reader

set sdc_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_clock_groups set_clock_sense set_sense
    set_clock_gating_check set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
    set_driving_cell set_drive set_load set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_fanout_load set_port_fanout_number set_max_area
    set_units set_operating_conditions set_wire_load_model set_ideal_network set_ideal_latency
    set_logic_zero set_logic_one set_logic_dc set_data_check set_min_pulse_width group_path
}
set object_commands {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
    all_inputs all_outputs all_clocks all_registers current_design
}

# Words of a command line. Object queries stay as written, since the
# timer that reads the file resolves them itself. A query taken apart as a
# list, by foreach or lindex, would leave pieces of its text, so those stop
# the run.
proc word_text {word} {
    if {[dict exists $::objects $word] || [regexp {^[-\w.:/+*]+$} $word]} {
        return $word
    }
    if {[string index $word 0] eq "\[" || [regexp -all {\[} $word] < [regexp -all {\]} $word]} {
        error "an object query was used as a list: $word"
    }
    return "{$word}"
}

proc line_text {command words} {
    join [concat $command [lmap word $words {word_text $word}]]
}

proc object_query {command args} {
    set text "\[[line_text $command $args]\]"
    dict set ::objects $text 1
    return $text
}

proc emit {line} {
    lappend ::lines $line
}

proc comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    join $lines \n
}

# Each SDC command prints itself with its arguments resolved. Clocks with
# sources are propagated where the helper would propagate them, at the
# first port budget after their creation.
proc sdc_command {command args} {
    if {$command in {create_clock create_generated_clock}} {
        set index [lsearch -exact $args -name]
        if {$index < 0} {
            error "$command without -name: [line_text $command $args]"
        }
        set name [lindex $args $index+1]
        set sources [lindex $args end]
        if {[dict exists $::objects $sources]} {
            lappend ::unpropagated $name
        }
    }
    if {$command in {set_input_delay set_output_delay} && [lsearch -exact $args -reference_pin] >= 0} {
        port_budget $command $args
        return
    }
    emit [line_text $command $args]
}

proc mean_arrival_reference {clock} {
    if {[llength $::unpropagated]} {
        emit "# Clocks of the built trees"
        emit "set_propagated_clock \[get_clocks [word_text [lsort -unique $::unpropagated]]\]"
        set ::unpropagated {}
    }
    return [list -clock $clock -reference_pin @mean_arrival]
}

# One line a side, as the timer counts a reference pin: a -max budget from
# the reference's late arrival, a -min budget from its early one, each of
# the clock edge that the budget names. The arrival delays the launch of an
# input, so it is added, and the capture of an output, so it is taken off.
proc port_budget {command words} {
    set options {}
    set delay {}
    set objects {}
    set sides {}
    set flags {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-clock -reference_pin}} {
            dict set options $word [lindex $words [incr index]]
        } elseif {$word in {-max -min}} {
            lappend sides [string range $word 1 end]
        } elseif {[string is double -strict $word] && $delay eq ""} {
            set delay $word
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend objects $word
        }
    }
    if {$delay eq "" || [llength $objects] != 1 || ![dict exists $options -clock]} {
        error "unexpected port budget: [line_text $command $words]"
    }
    set clock [dict get $options -clock]
    if {![dict exists $::references $clock]} {
        error "no reference register of $clock measured at $::corner"
    }
    lassign [dict get $::references $clock] label mean rise_early rise_late fall_early fall_late
    set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
    set edge_name [dict get {rise rising fall falling} $edge]
    set early [set ${edge}_early]
    set late [set ${edge}_late]
    if {![llength $sides]} {
        set sides {max min}
    }
    if {$::last_reference ne "$clock $edge"} {
        emit [comment [format "Budgets on the %s edge of %s count from the reference register %s, which it reaches %.4f ns (early) to %.4f ns (late) after the clock edge at %s. The mean arrival at the port registers is %.4f ns." \
            $edge_name $clock $label $early $late $::corner $mean]]
        set ::last_reference "$clock $edge"
    }
    foreach side $sides {
        set arrival [expr {$side eq "max" ? $late : $early}]
        if {$command eq "set_output_delay"} {
            set arrival [expr {-$arrival}]
        }
        set budget [format %.4f [expr {$delay + $arrival}]]
        emit [line_text $command [concat -clock $clock $flags -$side $budget $objects]]
    }
}

# The helper file is left out, since the numbers replace it; any other
# file is read in place
proc source_file {interpreter file} {
    if {[string match */signoff/sdc.tcl $file]} {
        return
    }
    read_file $interpreter $file
}

proc read_file {interpreter file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    emit ""
    emit "# $file"
    $interpreter eval $text
}

proc corner_text {corner arrivals} {
    global sdc_files sdc_commands object_commands
    set ::corner $corner
    set ::references {}
    set channel [open $arrivals]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 7} {
            error "$arrivals: unparsed line: $line"
        }
        dict set ::references [lindex $line 0] [lrange $line 1 end]
    }
    close $channel

    set ::lines {}
    set ::objects {}
    set ::unpropagated {}
    set ::last_reference {}
    set interpreter [interp create]
    $interpreter eval {proc unknown {args} {error "not an SDC command: [lindex $args 0]"}}
    interp alias $interpreter source {} source_file $interpreter
    interp alias $interpreter at_mean_arrival {} mean_arrival_reference
    foreach command $sdc_commands {
        interp alias $interpreter $command {} sdc_command $command
    }
    foreach command $object_commands {
        interp alias $interpreter $command {} object_query $command
    }
    foreach file $sdc_files {
        read_file $interpreter $file
    }
    interp delete $interpreter
    return [join $::lines \n]
}

set texts {}
foreach {corner arrivals} $corner_arrivals {
    dict set texts $corner [corner_text $corner $arrivals]
}

proc write_sdc {file title corners body} {
    global sdc_files
    set channel [open $file w]
    puts $channel "# $title"
    set sources [join [lrange $sdc_files 0 end-1] ", "]
    if {[llength $sdc_files] > 1} {
        append sources " and "
    }
    append sources [lindex $sdc_files end]
    puts $channel [comment "Generated by scripts/handoff_sdc.tcl from $sources, with every port budget counted from the clock arrivals measured on the finished layout at $corners. Do not edit."]
    puts $channel $body
    close $channel
    puts $file
}

file mkdir $output_folder
if {[llength [lsort -unique [dict values $texts]]] == 1} {
    write_sdc $output_folder/${design_top}_$mode.sdc "$design_top, $mode mode" "[join [dict keys $texts] {, }]" \
        [lindex [dict values $texts] 0]
} else {
    dict for {corner text} $texts {
        write_sdc $output_folder/${design_top}_${mode}_$corner.sdc "$design_top, $mode mode, $corner" $corner $text
    }
}
