# ECO iq_swap: a routed database timed on sign-off's parasitics in every
# mode and corner, with the electrical limits, for the release and for the ECO

source [file dirname [info script]]/eco1_load.tcl
set label $::env(ECO_LABEL)
read_db $::env(ECO_CHECK_DB)
load_parasitics $::env(ECO_CHECK_STEM)
define_mode_scenes
load_mode_constraints
timing_summary $label

# Pins over a limit, by name
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set channel [open $build_dir/${label}_limits.rpt w]
puts $channel $text
close $channel
