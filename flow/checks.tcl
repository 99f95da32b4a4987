# Checks on the placed design: constraints that name nothing, unconstrained
# endpoints, illegal macros and unconnected supplies

set mode $::env(FLOW_MODE)

# A hardened block is linked to its view of the mode, which is read first
# for that. The arcs of a scene's own library count only where the linked
# cell has them, and the layout's libraries link the shift view, which has
# no arcs on scan_en.
source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)
set view_corner slow_1p08V_125C
if {[info exists ::env(FLOW_CORNER)]} {
    set view_corner $::env(FLOW_CORNER)
}
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
foreach cell $block_cells {
    read_liberty [file dirname $::env(FLOW_BUILD)]/$cell/$cell${suffix}_$view_corner.lib
}

source [file dirname [info script]]/load.tcl
load_design 6_place
set failures {}

# A query in the constraints that finds nothing is an error here
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: COMMAND $args matches nothing"
        }
        return $found
    }]
}
foreach file [set ${mode}_sdc] {
    if {[catch {read_sdc $file} message]} {
        lappend failures "$file: $message"
    }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Endpoints without a timing check. The timer also lists a block's pins
# that only a maximum delay reaches, such as the raw resets into the
# groups, whose views have a setup arc and no hold arc. Those with a timed
# path are noted, and every other line fails.
proc bounded_block_pin {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return 0
    }
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        return 0
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    return [expr {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e20}]
}

set report $build_dir/checks_$mode.rpt
if {[info exists ::env(FLOW_REPORT)]} {
    set report $::env(FLOW_REPORT)
}
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
set unexplained {}
set bounded {}
set endpoints 0
foreach line [split $text \n] {
    if {$line eq ""} {
        continue
    } elseif {[string match "Warning: There are * unconstrained endpoints." $line]} {
        set endpoints 1
    } elseif {[string match "Warning:*" $line]} {
        set endpoints 0
        lappend unexplained $line
    } elseif {$endpoints && [bounded_block_pin [string trim $line]]} {
        lappend bounded [string trim $line]
    } else {
        lappend unexplained $line
    }
}
if {[llength $bounded]} {
    puts "note: [llength $bounded] block pins timed by a maximum delay alone: $bounded"
}
if {[llength $unexplained]} {
    lappend failures "timing: [llength $unexplained] findings, the first [string trim [lindex $unexplained 0]] (see $report)"
}

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]

    # Macros placed and fixed inside the core, on the grid, apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {[string compare $name [$other getName]] < 0
                && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }
    if {[catch {check_placement} message]} {
        lappend failures "placement: $message"
    }

    # Every supply pin on a supply net, and each net one connected grid
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "grid $net: $message"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "checks ($mode): [llength $failures] failures"
}
puts "checks ($mode): constraints, endpoints, macros and supplies pass"
