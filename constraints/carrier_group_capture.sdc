# Carrier group, scan capture mode; read before carrier_group.sdc

set constraint_mode capture

# Capture: the reset bypass stays on, and every flop takes its functional
# input while scan_en is 0. scan_en itself is left free and gets the
# tester's timing in carrier_group_capture_scan.sdc.
set_case_analysis 1 [get_ports test_mode]
