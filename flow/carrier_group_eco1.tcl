# ECO eco1 settings: the base settings, with capture repaired and timed too

source flow/carrier_group.tcl
lappend modes capture

# Moves in their order, and the slack that a change must leave on every
# pin that it moves, unless that pin was under it already and gets no worse
set eco_moves {remove resize}
set eco_setup_margin 0.2
set eco_hold_margin 0.1
set repair_buffer_names rebuffer*

# Slowest edge, in ns at the slow corner, that a smaller cell may drive
set eco_max_slew 0.3

# After routing, a change on a path under these slacks is restored. The
# group's timing view gives clk_core a minimum period about 75 ps longer
# than the group's own worst setup path (release 1.1: 6.520 ns against
# 7.142 - 0.692 = 6.450 ns), and the top checks that period against its
# clock, so setup keeps 0.12 ns. Hold keeps 0.02 ns: release 1.1 left
# hold paths under 0.1 ns that no change runs through.
set eco_check_margin 0.12
set eco_check_hold_margin 0.02
