# Stilt-SFB top, scan capture mode; read before sfb_top.sdc

set constraint_mode capture

# Capture: the clock muxes pass scan_clk to all three trees, the reset
# bypass stays on, and every flop takes its functional input while scan_en
# is 0. scan_en itself is left free and gets the tester's timing in
# sfb_top_capture_scan.sdc.
set_case_analysis 1 [get_ports test_mode]
