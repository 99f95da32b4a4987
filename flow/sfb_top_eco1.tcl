# ECO eco1 settings: the base settings, with capture repaired and timed too

source flow/sfb_top.tcl
lappend modes capture

# Moves in their order, and the slack that a change must leave on every
# pin that it moves, unless that pin was under it already and gets no worse.
# The top's setup repair buffered its long wires between the groups, and
# taking those buffers out broke the slew limit and setup by up to 1.4 ns
# once routed, so the top is only sized down.
set eco_moves {resize}
set eco_setup_margin 0.2
set eco_hold_margin 0.1
set repair_buffer_names rebuffer*

# Slowest edge, in ns at the slow corner, that a smaller cell may drive
set eco_max_slew 0.3

# After routing, a change on a path under this slack is restored
set eco_check_margin 0.02
