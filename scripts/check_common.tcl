# Limits, items and the timed design of one level, for the project's own checks

source flow/kit.tcl
source scripts/check_limits.tcl
if {[info exists ::env(CHECK_LIMITS)]} {
    source $::env(CHECK_LIMITS)
}

set level $::env(CHECK_LEVEL)
set build_root build
if {[info exists ::env(CHECK_BUILD)]} {
    set build_root $::env(CHECK_BUILD)
}
set check_root $build_root/checks
if {[info exists ::env(CHECK_OUT)]} {
    set check_root $::env(CHECK_OUT)
}
set slow_corner slow_1p08V_125C
set fast_corner fast_1p32V_m40C

# Settings of both levels: the group's memories, then the level's own, or
# those that CHECK_SETTINGS names. CHECK_SUFFIX takes an ECO's settings
# (flow/LEVEL_eco1.tcl), and CHECK_MODES the modes checked, if not those that
# the settings repair.
set settings_suffix ""
if {[info exists ::env(CHECK_SUFFIX)]} {
    set settings_suffix $::env(CHECK_SUFFIX)
}
source flow/carrier_group$settings_suffix.tcl
set group_macros $macro_cells
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
} else {
    source flow/$level$settings_suffix.tcl
}
if {[info exists ::env(CHECK_MODES)]} {
    set modes $::env(CHECK_MODES)
}
set memories [lsort -unique [concat $macro_cells $group_macros]]

# Items go to the screen and to the report file as they are judged
set report_file $check_root/$level/$check_name.txt
if {[info exists ::env(CHECK_REPORT)]} {
    set report_file $::env(CHECK_REPORT)
}
file mkdir [file dirname $report_file]
set report [open $report_file w]
set passed 0
set failed 0

proc say {line} {
    puts $line
    puts $::report $line
    flush $::report
}

proc judge {name ok text} {
    if {$ok} {
        incr ::passed
        say "PASS $name: $text"
    } else {
        incr ::failed
        say "FAIL $name: $text"
    }
}

proc note {name text} {
    say "note $name: $text"
}

proc finish {} {
    global passed failed check_name
    if {$passed + $failed == 0} {
        judge $check_name 0 "nothing was judged"
    }
    say "$check_name: $passed passed, $failed failed"
    close $::report
    exit [expr {$failed > 0}]
}

proc cannot_run {name text} {
    judge $name 0 $text
    finish
}

proc require {path what} {
    if {![file exists $path]} {
        cannot_run inputs "$what is missing ($path)"
    }
}

# The level's final netlist with parasitics, every mode at every corner
# given. At the top the group's netlist is linked under each instance, and
# the group's parasitics are read once for each of them.
proc load_level {modes corners} {
    global level build_root check_root design_top group_instances memories
    global tech_lef cell_lef sram_dir platform_dir sram_corner

    if {$level eq "sfb_top" && ![file exists $build_root/sfb_top/final.odb]} {
        cannot_run inputs "no routed top ($build_root/sfb_top/final.odb is missing)"
    }
    set parts carrier_group
    if {$level eq "sfb_top"} {
        lappend parts sfb_top
    }
    foreach part $parts {
        require $build_root/$part/final.v "the netlist of $part"
        foreach corner $corners {
            require $check_root/$part/$corner.spef "the parasitics of $part at $corner"
        }
    }

    read_lef $tech_lef
    read_lef $cell_lef
    foreach cell $memories {
        read_lef $sram_dir/lef/$cell.lef
    }
    foreach corner $corners {
        set libraries($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
        foreach cell $memories {
            lappend libraries($corner) $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
        }
        foreach file $libraries($corner) {
            read_liberty $file
        }
    }
    foreach part $parts {
        read_verilog $build_root/$part/final.v
    }
    # The group's parasitics are read by instance path, which needs the
    # hierarchy kept
    if {$level eq "sfb_top"} {
        link_design -hier $design_top
    } else {
        link_design $design_top
    }

    # Scenes first, so that the port budgets find the registers' clock
    # arrival at each of them
    set ::clock_tree_built 1
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
        }
    }
    # Parasitics ahead of the constraints as well as after them, as sign-off
    # reads them: the port budgets choose their reference register by its
    # clock arrival, which needs the wires
    proc read_parasitics {} {
        upvar modes modes corners corners check_root check_root level level
        foreach mode $modes {
            foreach corner $corners {
                read_spef -corner ${mode}_$corner $check_root/$level/$corner.spef
                if {$level eq "sfb_top"} {
                    foreach instance $::group_instances {
                        read_spef -corner ${mode}_$corner -path $instance $check_root/carrier_group/$corner.spef
                    }
                }
            }
        }
    }
    read_parasitics
    foreach mode $modes {
        set_mode $mode
        foreach file [set ::${mode}_sdc] {
            read_sdc $file
        }
        set_propagated_clock [all_clocks]
    }
    read_parasitics

    set_mode [lindex $modes 0]
    check_annotation
}

# Late arrival of a clock's rising edge at a pin, with the constraints'
# derates, or nothing where the clock does not reach the pin
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name rise_early rise_late fall_early fall_late]
            && $name eq $clock} {
            set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
            if {[llength $late]} {
                return [tcl::mathfunc::max {*}$late]
            }
        }
    }
    return ""
}

# Every driver with loads must carry parasitics. A wrong instance path or a
# file of another layout would otherwise time part of the design on bare
# pins, so this is judged before any figure.
proc check_annotation {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts {}
    set kind ""
    set bare {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind $count
            continue
        }
        if {$kind ne "unannotated"} {
            continue
        }
        set pin [get_pins -quiet $line]
        if {![llength $pin]} {
            set pin [get_ports -quiet $line]
        }
        if {[llength $pin] != 1} {
            cannot_run parasitics "driver $line of the annotation report is not in the design"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare $line
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
        cannot_run parasitics "the annotation report has no counts"
    }
    set partial [dict get $counts "partially unannotated"]
    set text [format "%d drivers with loads have no parasitics, %d have them in part (%d unloaded drivers have none)" \
        [llength $bare] $partial [expr {[dict get $counts unannotated] - [llength $bare]}]]
    if {[llength $bare]} {
        append text ", first [lindex $bare 0]"
    }
    judge parasitics [expr {![llength $bare] && $partial == 0}] $text
}
