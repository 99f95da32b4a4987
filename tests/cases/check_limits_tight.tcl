# Limits that no layout of this design meets, read after the real ones: the
# flat timing, clock and hold buffer checks must each fail on every item
# that a limit here judges.
set limit(slack_ns) 50.0
set limit(group_skew_ns) 0.001
set limit(instance_skew_ns) 0.001
set limit(group_insertion_ns) 0.01
set limit(top_insertion_ns) 0.01
set limit(hold_share_pct) 0.001
set limit(clock_pin_gap_ns) -1.0
set limit(enable_extra_levels) -10
