# ECO eco1 settings: the base settings, with the capture mode added

source flow/carrier_group.tcl
lappend modes capture
set capture_sdc {constraints/carrier_group_capture.sdc constraints/carrier_group.sdc constraints/carrier_group_capture_scan.sdc}

# Moves in their order, and the slack that a change must leave on every
# pin that it moves, unless that pin was under it already and gets no worse
set eco_moves {remove resize}
set eco_setup_margin 0.2
set eco_hold_margin 0.1
set repair_buffer_names rebuffer*

# Slowest edge, in ns at the slow corner, that a smaller cell may drive
set eco_max_slew 0.3

# After routing, a change on a path under this slack is restored
set eco_check_margin 0.02
