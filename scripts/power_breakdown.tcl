# Power of each instance of a level by class, from a sign-off run's own power inputs

# The sign-off run folder holds the final database, the typical SPEF, the
# activity of the workload, the port loads and the memories' Liberty that
# its power check read. We read the same files, so that the per-instance
# figures add up to the run's own total.
set level $::env(POWER_LEVEL)
set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
source flow/kit.tcl
source flow/$level.tcl

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc fail {text} {
    puts "power_breakdown: $text"
    exit 1
}

set cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set database $run/layout/final.odb
set spef $run/parasitics/typ_1p20V_25C.spef
set activity $run/activity/activity.tcl
set port_sdc $run/power/ports.sdc
set mode_sdc $run/power/mode.sdc
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
foreach file [concat $cell_lib $database $spef $activity $port_sdc $mode_sdc] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $macro_libs] == 0} {
    fail "no memory Liberty (macro*.lib) in $run/power"
}
file mkdir $out
set inputs [open $out/inputs.txt w]
foreach file [concat $cell_lib $macro_libs $database $spef $activity $port_sdc $mode_sdc] {
    puts $inputs [file normalize $file]
}
close $inputs

# Power as sign-off computes it
foreach file [concat $cell_lib $macro_libs] {
    read_liberty $file
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc
namespace eval ::so {}
source $activity

set block [ord::get_db_block]
set unannotated 0
foreach pin [get_pins -hierarchical *] {
    if {![$pin is_pwr_gnd] && [$pin net] ne "NULL" && [[$pin instance] liberty_cell] ne "NULL"
        && [lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
    }
}

# Power and input activity of every instance before any clock is defined,
# since clocks would change the activity that sign-off set on the clock nets
set power {}
set activities {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    dict set power $name [sta::instance_power $inst [sta::cmd_scene]]
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == input}] {
        if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
            lappend inputs [get_property $pin lib_pin_name]=[lindex [get_property $pin activity] 0]
        }
    }
    dict set activities $name [join $inputs ,]
}

set masters {}
foreach inst [$block getInsts] {
    dict set masters [plain [$inst getName]] [$inst getMaster]
}

# Clock pins: the clock network of the run's mode, its case analysis
# included, traced from each clock's source through the cells whose output
# the timer finds clocked. The trace stops at memories, because the power
# check's memory views pass the clock on to the read data.
source $mode_sdc
if {[llength [all_clocks]] == 0} {
    fail "no clock in $mode_sdc"
}
set clock_pins {}
set seen {}
set nets {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock [get_name $clock] has no source port in the database"
        }
        lappend nets [get_nets [[$bterm getNet] getName]]
    }
}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
        dict set clock_pins [get_full_name $pin] 1
        set inst [$pin instance]
        if {[get_property $pin direction] ne "input" || [[dict get $masters [plain [get_full_name $inst]]] isBlock]} {
            continue
        }
        foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
            if {[llength [get_property $output clocks]] && [$output net] ne "NULL"} {
                lappend nets [$output net]
            }
        }
    }
}

# Kinds of cell from Liberty and the timer
set registers {}
foreach inst [all_registers -cells -edge_triggered] {
    dict set registers [plain [get_full_name $inst]] 1
}
set latches {}
foreach inst [all_registers -cells -level_sensitive] {
    dict set latches [plain [get_full_name $inst]] 1
}
set channel [open $cell_lib]
set clock_gate_cells [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?clock_gating_integrated_cell} [read $channel]]
close $channel
set clock_gate_cells [lmap {match cell} $clock_gate_cells {set cell}]

# Fanout trees: buffers reached through buffers alone from the test
# enable ports and from the drivers of the synchronized resets
set tree {}
set roots {}
foreach port $enable_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend roots [$bterm getNet]
    }
}
foreach driver $reset_tree_drivers {
    set inst [$block findInst $driver]
    if {$inst eq "NULL"} {
        fail "reset tree driver $driver not found"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend roots [$iterm getNet]
        }
    }
}
while {[llength $roots]} {
    set net [lindex $roots end]
    set roots [lrange $roots 0 end-1]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $tree [plain [$inst getName]]]} {
            continue
        }
        set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
        if {$cell eq "" || ![get_property $cell is_buffer]} {
            continue
        }
        dict set tree [plain [$inst getName]] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend roots [$output getNet]
            }
        }
    }
}

# Port cells: those driving an output port or driven by an input port
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            dict set port_cells [plain [[$iterm getInst] getName]] 1
        }
    }
}

# Class of each instance; the first rule that fits wins
set hold_pattern {^hold[0-9]+$}
set setup_pattern {^(rebuffer|remap|split|clone)[0-9]+$}
set delay_cells sg13g2_dlygate*
set counted 0
set table [open $out/instances.tsv w]
puts $table [join {instance cell class origin internal_w switching_w leakage_w total_w input_activity} \t]
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![dict exists $masters $name]} {
        fail "$name is not in the database"
    }
    set master [dict get $masters $name]
    set cell [$master getName]
    set on_clock 0
    set drives_clock 0
    set outputs 0
    set inputs 0
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "output"} {
            incr outputs
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            continue
        }
        if {[dict exists $clock_pins [get_full_name $pin]]} {
            set on_clock 1
            if {$direction eq "output"} {
                set drives_clock 1
            }
        }
        if {$direction eq "input"} {
            incr inputs
        }
    }
    set lib_cell [$inst liberty_cell]
    set buffer [expr {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])}]
    if {$cell in $block_cells} {
        set class "hardened groups"
    } elseif {[$master isBlock]} {
        set class "memories"
    } elseif {$outputs == 0} {
        set class "fill and antenna diodes"
    } elseif {$buffer && $drives_clock} {
        set class "clock tree buffers and inverters"
    } elseif {$cell in $clock_gate_cells} {
        set class "clock gates"
    } elseif {[dict exists $registers $name]} {
        set class "registers"
    } elseif {[dict exists $latches $name]} {
        set class "latches"
    } elseif {$on_clock} {
        set class "other cells on clock nets"
    } elseif {[regexp $hold_pattern $name] || [string match $delay_cells $cell]} {
        set class "hold cells"
    } elseif {$inputs == 0} {
        set class "tie cells"
    } elseif {[dict exists $tree $name]} {
        set class "fanout trees of test enables and resets"
    } elseif {[dict exists $port_cells $name]} {
        set class "port cells"
    } else {
        set class "changeable logic and buffers"
    }
    set origin [expr {[regexp $setup_pattern $name -> kind] ? "setup_$kind" : "-"}]
    puts $table [join [list $name $cell $class $origin {*}[dict get $power $name] [dict get $activities $name]] \t]
    incr counted
}
close $table
if {$counted == 0} {
    fail "no instances in $database"
}
set channel [open $out/inputs.txt a]
puts $channel "unannotated_pins $unannotated"
close $channel
puts "power_breakdown: $level from $run, $unannotated pins without the workload's activity"
