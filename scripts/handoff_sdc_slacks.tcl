# Port slacks of a hand-off SDC, read as a chip's timer reads it

source [file dirname [info script]]/port_slacks.tcl

foreach file $::env(HANDOFF_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# The file must have set its port budgets without the helper
if {[llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    error "$::env(HANDOFF_SDC) loaded the sign-off's helper"
}
report_checks -path_delay min_max -group_path_count 1 -digits 4
write_port_slacks $::env(HANDOFF_SLACKS)
