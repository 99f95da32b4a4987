# Limits of the project's own checks, from the Stilt-SFB requirements

# Slack of the flat design in every mode, at the slow and fast corners (ns)
set limit(slack_ns) 0.0

# Clock trees at the slow corner (ns): skew per domain inside a group and
# across the four instances, insertion inside a group from its clock pin and
# from a top pin to any register or macro
set limit(group_skew_ns) 0.6
set limit(instance_skew_ns) 0.8
set limit(group_insertion_ns) 2.7
set limit(top_insertion_ns) 4.6

# Hold repair cells as a share of the standard-cell area of each level (%)
set limit(hold_share_pct) 8.0

# Trees of the test enables and resets: levels beyond one a factor of the fanout limit and the
# root, for clusters that come out uneven
set limit(enable_extra_levels) 1
