# Stilt-SFB top constraints, common to both modes

# Clocks
if {$constraint_mode eq "func"} {
    create_clock -name clk_core -period 7.142 [get_ports clk_core]
    create_clock -name clk_mod -period 10.0 [get_ports clk_mod]
    create_clock -name clk_ncr -period 37.037 [get_ports clk_ncr]
    set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
    set_clock_uncertainty -setup 0.3 [get_clocks clk_mod]
    set_clock_uncertainty -setup 1.111 [get_clocks clk_ncr]
    set core_clock clk_core
    set mod_clock clk_mod
} else {
    # scan_clk reaches every register through the muxes at the clock pins
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
    set core_clock scan_clk
    set mod_clock scan_clk
}
set hold_uncertainty 0.05
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Layout only: the routed hold repair keeps one margin, and the kinds of
# path whose hold the layout's extraction judges kinder than sign-off's get
# the rest as hold uncertainty at their capture clock pins. The sub-band
# captures are the registers and clock gates that the groups' sub_* outputs
# reach; the group inputs are captured at the groups' clock pins.
if {[info exists ::layout_hold_extra]} {
    set sub_band_ends [get_pins [get_fanout -from [get_pins u_group*/sub_*] -endpoints_only] -filter "direction == input"]
    set capture_pins(sub_band) [get_pins -of_objects [get_cells -of_objects $sub_band_ends] -filter is_clock]
    set capture_pins(group_inputs) [get_pins {u_group*/clk_core u_group*/clk_mod}]
    foreach {kind extra} $::layout_hold_extra {
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra}] $capture_pins($kind)
    }
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads of the neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set mod_outside [at_mean_arrival $mod_clock]

# West, symbol stream from the modulator
set stream_inputs [get_ports {in_valid in_type in_tag* in_data*}]
set_input_delay {*}$mod_outside -max 4.5 $stream_inputs
set_input_delay {*}$mod_outside -min 0.0 $stream_inputs
set_output_delay {*}$mod_outside -max 4.5 [get_ports in_ready]
set_output_delay {*}$mod_outside -min 0.0 [get_ports in_ready]

# East, composite to the front end
set composite [get_ports {out_valid out_i* out_q*}]
set_output_delay {*}$core_outside -max 3.6 $composite
set_output_delay {*}$core_outside -min 0.0 $composite

# Scan chains, which start and end on clk_core registers
if {$constraint_mode eq "shift"} {
    set_input_delay {*}$core_outside -max 12.0 [get_ports scan_in*]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$core_outside -max 12.0 [get_ports scan_out*]
    set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

    # The links between the groups, into u_group0 and out of u_group3 are
    # timed through the scan arcs of the groups' shift views, which the
    # layout and sign-off read in this mode
}

# The raw resets are asserted at any time and released through a
# synchronizer in each domain and level. We bound them by one clk_core
# period so that a release reaches every synchronizer, and the reset bypass
# of shift every flop, within a cycle. Hold has no meaning for an
# asynchronous input.
set resets [get_ports {rst_core_n rst_mod_n rst_ncr_n}]
set_max_delay 7.142 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings
if {$constraint_mode eq "func"} {
    # The configuration FIFO and the groups' buffers cross between clk_mod and
    # clk_core in Gray code, and the time count from clk_ncr to clk_core, with
    # their flags through two-flop synchronizers. One clk_core period, the
    # shortest of the three, keeps the skew between the bits of a Gray word
    # below a cycle of either side, so the far side never sees two bits move
    # at once. Hold is left to the synchronizers. The same bounds cover the
    # scan links that pass between these clocks through a lockup latch,
    # which carry nothing here, since scan_en is 0. clk_mod and clk_ncr
    # meet only in such links, where a chain holds flops of both.
    foreach {from to} {clk_mod clk_core clk_core clk_mod clk_ncr clk_core clk_core clk_ncr
                       clk_mod clk_ncr clk_ncr clk_mod} {
        set_max_delay 7.142 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
