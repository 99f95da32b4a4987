# Carrier group constraints, common to both modes

# Clocks
if {$constraint_mode eq "func"} {
    create_clock -name clk_core -period 7.142 [get_ports clk_core]
    create_clock -name clk_mod -period 10.0 [get_ports clk_mod]
    set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.3 [get_clocks clk_mod]
    set core_clock clk_core
    set mod_clock clk_mod
} elseif {![info exists ::layout_clock_pin_budget]} {
    # In shift the top's muxes put scan_clk on both clock pins, so one clock
    # is created on the two pins.
    create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_mod}]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set core_clock scan_clk
    set mod_clock scan_clk
} else {
    # Layout only: the trunk delivers scan_clk to the two pins up to the
    # budget apart, at any of the four instances. The pins get a clock each,
    # so that hold repair on paths between them carries the budget both ways.
    create_clock -name scan_clk -period 40.0 [get_ports clk_core]
    create_clock -name scan_clk_mod -period 40.0 [get_ports clk_mod]
    set_clock_uncertainty -setup 1.2 [all_clocks]
    set core_clock scan_clk
    set mod_clock scan_clk_mod
}
set_clock_uncertainty -hold 0.05 [all_clocks]
if {$core_clock ne $mod_clock && $constraint_mode eq "shift"} {
    set pin_hold [expr {0.05 + $::layout_clock_pin_budget}]
    set_clock_uncertainty -hold $pin_hold -from $core_clock -to $mod_clock
    set_clock_uncertainty -hold $pin_hold -from $mod_clock -to $core_clock
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set mod_outside [at_mean_arrival $mod_clock]

# West edge, configuration, start bus and frame timing
set core_inputs [get_ports {cfg_* start_* frame_sync group_id*}]
set_input_delay {*}$core_outside -max 5.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports busy*]
set_output_delay {*}$core_outside -min 0.0 [get_ports busy*]

# West edge, symbol writes
set mod_inputs [get_ports {wr_valid wr_slot* wr_data*}]
set_input_delay {*}$mod_outside -max 7.0 $mod_inputs
set_input_delay {*}$mod_outside -min 0.0 $mod_inputs
set_output_delay {*}$mod_outside -max 7.0 [get_ports wr_full*]
set_output_delay {*}$mod_outside -min 0.0 [get_ports wr_full*]

# East edge, sub-band to the second stage
set_output_delay {*}$core_outside -max 3.6 [get_ports sub_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports sub_*]

# Scan chain segments, north in and south out. Each segment ends on a
# lockup latch that opens at the falling edge, so a bit crosses to the next
# segment in the half cycle up to the rising edge: 8 ns for this group after
# its latch opens, 4 ns of wiring in the top and 8 ns for the next group's
# first flop. The output budget therefore counts from the falling edge.
if {$constraint_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 32.0 [get_ports scan_in*]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core_outside -clock_fall -max 32.0 [get_ports scan_out*]
    set_output_delay {*}$core_outside -clock_fall -min 0.0 [get_ports scan_out*]
}

# The raw resets are asserted at any time and released through a
# synchronizer in each domain. We bound them by one clk_core period so that a
# release reaches every synchronizer, and the reset bypass of shift every
# flop, within a cycle. Hold has no meaning for an asynchronous input.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_core_n rst_mod_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mod_n}]

# Crossings
if {$constraint_mode eq "func"} {
    # The buffer pointers cross in Gray code and the clear flags through
    # two-flop synchronizers. One clk_core period, the shorter of the two, keeps
    # the skew between pointer bits below a cycle of either side, so the far
    # side never sees two bits move at once. Hold is left to the synchronizers.
    set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_mod] -to [get_clocks clk_core]
    set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mod]
    set_false_path -hold -from [get_clocks clk_mod] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mod]
}
