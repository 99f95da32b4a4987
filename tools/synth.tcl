# Synthesis of one level: gatesyn tools/synth.tcl KEY VALUE ...

set options [dict create blackbox {} macro_libs {} threads 4]
foreach {key value} $argv {
    dict set options $key $value
}
foreach key {top files sdc out tech_lef cell_lib} {
    if {![dict exists $options $key]} {
        puts stderr "synth.tcl: no $key given"
        exit 2
    }
}
set out [dict get $options out]
set top [dict get $options top]
set_thread_count [dict get $options threads]

# Libraries, macros last
read_liberty [dict get $options cell_lib]
foreach lib [dict get $options macro_libs] {
    read_liberty $lib
}
read_lef [dict get $options tech_lef]

# Only the plain reset flop, so that every register has the same scan twin
set_dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Register names and polarities must survive for the equivalence and
# sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart in the cell names, for the count by unit, while logic is
# still optimised across their borders
set_keep_hierarchy -all -across

foreach module [dict get $options blackbox] {
    read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}[dict get $options files]
link_design $top

# Instantiated clock gates stay, also those held open
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

synthesize -effort high -stages $out/synth_stages
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v

# Cells and area by unit, the first level of instance names
set area_of {}
foreach lib_cell [get_lib_cells */*] {
    dict set area_of [get_name $lib_cell] [get_property $lib_cell area]
}
set units {}
set unit_area {}
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] || ![dict exists $area_of $cell]} {
        continue
    }
    set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "(top)"}]
    dict incr units $unit
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area_of $cell]}]
}
close $netlist
set report [open $out/synth_units.txt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-32s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
close $report
