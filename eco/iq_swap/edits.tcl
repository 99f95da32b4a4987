# Release 2.1, ECO iq_swap: the netlist edits on release 2.0's routed top,
# in the order they are made. The patched synthesis adds two registers
# (u_config_decoder.iq_swap and u_output_stage.swap_hold) and changes the
# next state of the 28 output registers; scripts/iq_swap_compare.py checks
# these edits against it. Nets named by net_of are read from the released
# database before any edit.

# IQ_SWAP beside OUT_SHIFT. Its load mux takes the inverted select of
# OUT_SHIFT's own load (low for a write of register 0x0001), ahead of the
# inverter that OUT_SHIFT's bits read it through, and data bit 3 of the FIFO
# head, the bit that plan_low[3] loads.
set write_enable_n [net_of u_config_decoder._151_ A]
set data_bit [net_of {u_config_decoder.plan_low[3]$_DFF_PN0_} D]
set shift_flop {u_config_decoder.out_shift[2]$_DFFE_PN1P_}

# Its clock is the leaf beside the decoder that has room and whose clock
# arrives nearest to OUT_SHIFT's (3.70 against 3.78 ns at the slow corner),
# so the write path keeps its margin; the register stands by that leaf's
# buffer. The load mux stands by the select's inverter, to keep that net
# short.
new_register {u_config_decoder.iq_swap$_DFFE_PN0P_} u_config_decoder.iq_swap \
    {clkbuf_leaf_69__1115_} \
    clknet_leaf_69__1115_ {u_clock_reset_u_sync_core_u_bypass_tree_1_*} {scan_en_tree_1_*}
new_cell u_config_decoder.iq_swap_load $eco_load_cell [list u_config_decoder._151_]
new_net u_config_decoder.iq_swap_next
link u_config_decoder.iq_swap_load A0 $data_bit
link u_config_decoder.iq_swap_load A1 u_config_decoder.iq_swap
link u_config_decoder.iq_swap_load S $write_enable_n
link u_config_decoder.iq_swap_load X u_config_decoder.iq_swap_next
link {u_config_decoder.iq_swap$_DFFE_PN0P_} D u_config_decoder.iq_swap_next

# Its scan link follows OUT_SHIFT[2], ahead of that flop's hold buffers
scan_insert {u_config_decoder.iq_swap$_DFFE_PN0P_} [scan_load $shift_flop]

# The copy in the output stage's hold bank, on a leaf of the hold bank's
# gated clock beside the output registers
new_register {u_output_stage.swap_hold$_DFF_PN0_} u_output_stage.swap_hold \
    [list {u_output_stage.i_hold[7]$_DFF_PN0_} {u_output_stage.out_q[7]$_DFF_PN0_}] \
    {clknet_leaf_*_u_output_stage__002_} {u_clock_reset_u_sync_core_u_bypass_tree_1_*} {scan_en_tree_1_*}
scan_insert {u_output_stage.swap_hold$_DFF_PN0_} [list {u_output_stage.i_hold[8]$_DFF_PN0_} SCD]

# The decoder's bit to the copy, through the channel between u_group1 and
# u_group2 beside OUT_SHIFT's wires
repeat_across u_config_decoder.iq_swap {u_output_stage.swap_hold$_DFF_PN0_} D u_group1 u_group2 iq_swap_repeater

# The output selects: out_i takes the limited Q result and out_q the held I
# result while the copy is 1
set selects {}
for {set bit 0} {$bit < 14} {incr bit} {
    set out_i "u_output_stage.out_i\[$bit\]\$_DFF_PN0_"
    set out_q "u_output_stage.out_q\[$bit\]\$_DFF_PN0_"
    set held [net_of $out_i D]
    set limited [net_of $out_q D]
    foreach {register name first second} [list $out_i out_i_select_$bit $held $limited $out_q out_q_select_$bit $limited $held] {
        new_cell u_output_stage.$name $eco_select_cell [list $register]
        new_net u_output_stage.${name}_out
        link u_output_stage.$name A0 $first
        link u_output_stage.$name A1 $second
        link u_output_stage.$name X u_output_stage.${name}_out
        relink $register D u_output_stage.${name}_out
        lappend selects u_output_stage.$name
    }
}

# The copy drives the 28 selects through buffers of at most the fanout limit
select_tree u_output_stage.swap_hold $selects S u_output_stage.swap_select
