# Carrier group, functional mode; read before carrier_group.sdc

set constraint_mode func

# Scan is off: every flop takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are held at 0, since the scan output that drives each of
# them, a group's or the top's, is gated by scan_en
set_case_analysis 0 [get_ports scan_in*]
