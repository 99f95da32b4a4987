// Stilt-SFB top level
module sfb_top (
  input  logic        clk_core,
  input  logic        clk_mod,
  input  logic        clk_ncr,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_mod_n,
  input  logic        rst_ncr_n,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [13:0] out_i,
  output logic [13:0] out_q,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SUM_WIDTH = sfb_timing_pkg::sum_width(sfb_coef_pkg::STAGE2_TAPS);

  // Clocks and resets
  logic core_clk;
  logic mod_clk;
  logic ncr_clk;
  logic core_rst_n;
  logic mod_rst_n;
  logic ncr_rst_n;

  sfb_clock_reset u_clock_reset (
    .clk_core_pin (clk_core),
    .clk_mod_pin  (clk_mod),
    .clk_ncr_pin  (clk_ncr),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_core_n   (rst_core_n),
    .rst_mod_n    (rst_mod_n),
    .rst_ncr_n    (rst_ncr_n),
    .clk_core     (core_clk),
    .clk_mod      (mod_clk),
    .clk_ncr      (ncr_clk),
    .core_rst_n   (core_rst_n),
    .mod_rst_n    (mod_rst_n),
    .ncr_rst_n    (ncr_rst_n)
  );

  // Input port and parser
  logic         port_run;
  logic [15:0]  symbol_space;
  logic         config_space;
  logic         beat_move;
  logic         beat_write;
  logic         beat_type;
  logic [3:0]   beat_tag;
  logic [31:0]  beat_data;
  logic [15:0]  wr_full;
  logic [3:0]   wr_valid;
  logic [7:0]   wr_slot;
  logic [127:0] wr_data;
  logic         fifo_write;
  logic [47:0]  fifo_word;
  logic         fifo_room;

  sfb_input_port u_input_port (
    .clk          (mod_clk),
    .rst_n        (mod_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_type      (in_type),
    .in_tag       (in_tag),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .port_run     (port_run),
    .symbol_space (symbol_space),
    .config_space (config_space),
    .beat_move    (beat_move),
    .beat_write   (beat_write),
    .beat_type    (beat_type),
    .beat_tag     (beat_tag),
    .beat_data    (beat_data)
  );

  sfb_packet_parser u_packet_parser (
    .clk          (mod_clk),
    .rst_n        (mod_rst_n),
    .scan_en      (scan_en),
    .beat_move    (beat_move),
    .beat_write   (beat_write),
    .beat_type    (beat_type),
    .beat_tag     (beat_tag),
    .beat_data    (beat_data),
    .symbol_space (symbol_space),
    .config_space (config_space),
    .wr_full      (wr_full),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_data      (wr_data),
    .fifo_write   (fifo_write),
    .fifo_word    (fifo_word),
    .fifo_room    (fifo_room)
  );

  // Configuration FIFO
  logic        fifo_valid;
  logic [47:0] fifo_head;
  logic        fifo_pop;
  logic        fifo_read_clear;

  sfb_config_fifo u_config_fifo (
    .wr_clk   (mod_clk),
    .wr_rst_n (mod_rst_n),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (fifo_write),
    .wr_word  (fifo_word),
    .wr_room  (fifo_room),
    .wr_run   (port_run),
    .rd_en    (fifo_pop),
    .rd_valid (fifo_valid),
    .rd_word  (fifo_head),
    .rd_clear (fifo_read_clear)
  );

  // Frame timer
  logic [4:0] frame_cycle;
  logic       groups_open;
  logic       frames_on;
  logic       bus_window;
  logic       output_on;
  logic [3:0] frame_sync;

  sfb_frame_timer u_frame_timer (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .frame_cycle (frame_cycle),
    .groups_open (groups_open),
    .frames_on   (frames_on),
    .bus_window  (bus_window),
    .output_on   (output_on),
    .frame_sync  (frame_sync)
  );

  // Configuration decoder and predictor
  logic [2:0]  out_shift;
  logic        iq_swap;
  logic        plan_append;
  logic [47:0] plan_entry;
  logic        plan_ready;
  logic        set_range;
  logic        set_rf;
  logic        set_nominal;
  logic [3:0]  set_index;
  logic [23:0] set_value;
  logic        update_active;
  logic        update_request;
  logic [11:0] update_addr;
  logic [31:0] update_data;
  logic        update_grant;
  logic        cfg_valid;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_data;

  sfb_config_decoder u_config_decoder (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_head),
    .fifo_pop       (fifo_pop),
    .bus_window     (bus_window),
    .out_shift      (out_shift),
    .iq_swap        (iq_swap),
    .plan_append    (plan_append),
    .plan_entry     (plan_entry),
    .plan_ready     (plan_ready),
    .set_range      (set_range),
    .set_rf         (set_rf),
    .set_nominal    (set_nominal),
    .set_index      (set_index),
    .set_value      (set_value),
    .update_active  (update_active),
    .update_request (update_request),
    .update_addr    (update_addr),
    .update_data    (update_data),
    .update_grant   (update_grant),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data)
  );

  sfb_predictor u_predictor (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .set_range      (set_range),
    .set_rf         (set_rf),
    .set_nominal    (set_nominal),
    .set_index      (set_index),
    .set_value      (set_value),
    .update_active  (update_active),
    .update_request (update_request),
    .update_addr    (update_addr),
    .update_data    (update_data),
    .update_grant   (update_grant)
  );

  // Time base
  logic        ncr_valid;
  logic [23:0] ncr_gray;
  logic        time_ack;
  logic        time_valid;
  logic [23:0] time_now;

  sfb_time_counter u_time_counter (
    .clk        (ncr_clk),
    .rst_n      (ncr_rst_n),
    .rst_n_raw  (rst_ncr_n),
    .ack        (time_ack),
    .time_valid (ncr_valid),
    .time_gray  (ncr_gray)
  );

  sfb_time_receiver u_time_receiver (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .valid_async (ncr_valid),
    .gray_async  (ncr_gray),
    .ack         (time_ack),
    .time_valid  (time_valid),
    .time_now    (time_now)
  );

  // Scheduler
  logic [15:0] busy;
  logic [3:0]  start_valid;
  logic [7:0]  start_op;
  logic [7:0]  start_slot;
  logic [47:0] start_length;
  logic [31:0] start_gain;
  logic [19:0] start_delay;

  sfb_scheduler u_scheduler (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .append       (plan_append),
    .append_entry (plan_entry),
    .append_ready (plan_ready),
    .time_valid   (time_valid),
    .time_now     (time_now),
    .frame_cycle  (frame_cycle),
    .groups_open  (groups_open),
    .frames_on    (frames_on),
    .mod_clear    (fifo_read_clear),
    .busy         (busy),
    .start_valid  (start_valid),
    .start_op     (start_op),
    .start_slot   (start_slot),
    .start_length (start_length),
    .start_gain   (start_gain),
    .start_delay  (start_delay)
  );

  // Carrier groups
  logic [3:0]  sub_valid;
  logic [63:0] sub_i;
  logic [63:0] sub_q;
  logic [7:0]  group_scan_out [4];

  carrier_group u_group0 (
    .clk_core     (core_clk),
    .clk_mod      (mod_clk),
    .rst_core_n   (rst_core_n),
    .rst_mod_n    (rst_mod_n),
    .wr_valid     (wr_valid[0]),
    .wr_slot      (wr_slot[1:0]),
    .wr_data      (wr_data[31:0]),
    .wr_full      (wr_full[3:0]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .start_valid  (start_valid[0]),
    .start_op     (start_op[1:0]),
    .start_slot   (start_slot[1:0]),
    .start_length (start_length[11:0]),
    .start_gain   (start_gain[7:0]),
    .start_delay  (start_delay[4:0]),
    .busy         (busy[3:0]),
    .frame_sync   (frame_sync[0]),
    .group_id     (2'd0),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sub_valid    (sub_valid[0]),
    .sub_i        (sub_i[15:0]),
    .sub_q        (sub_q[15:0]),
    .scan_in      (8'd0),
    .scan_out     (group_scan_out[0])
  );

  carrier_group u_group1 (
    .clk_core     (core_clk),
    .clk_mod      (mod_clk),
    .rst_core_n   (rst_core_n),
    .rst_mod_n    (rst_mod_n),
    .wr_valid     (wr_valid[1]),
    .wr_slot      (wr_slot[3:2]),
    .wr_data      (wr_data[63:32]),
    .wr_full      (wr_full[7:4]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .start_valid  (start_valid[1]),
    .start_op     (start_op[3:2]),
    .start_slot   (start_slot[3:2]),
    .start_length (start_length[23:12]),
    .start_gain   (start_gain[15:8]),
    .start_delay  (start_delay[9:5]),
    .busy         (busy[7:4]),
    .frame_sync   (frame_sync[1]),
    .group_id     (2'd1),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sub_valid    (sub_valid[1]),
    .sub_i        (sub_i[31:16]),
    .sub_q        (sub_q[31:16]),
    .scan_in      (group_scan_out[0]),
    .scan_out     (group_scan_out[1])
  );

  carrier_group u_group2 (
    .clk_core     (core_clk),
    .clk_mod      (mod_clk),
    .rst_core_n   (rst_core_n),
    .rst_mod_n    (rst_mod_n),
    .wr_valid     (wr_valid[2]),
    .wr_slot      (wr_slot[5:4]),
    .wr_data      (wr_data[95:64]),
    .wr_full      (wr_full[11:8]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .start_valid  (start_valid[2]),
    .start_op     (start_op[5:4]),
    .start_slot   (start_slot[5:4]),
    .start_length (start_length[35:24]),
    .start_gain   (start_gain[23:16]),
    .start_delay  (start_delay[14:10]),
    .busy         (busy[11:8]),
    .frame_sync   (frame_sync[2]),
    .group_id     (2'd2),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sub_valid    (sub_valid[2]),
    .sub_i        (sub_i[47:32]),
    .sub_q        (sub_q[47:32]),
    .scan_in      (group_scan_out[1]),
    .scan_out     (group_scan_out[2])
  );

  carrier_group u_group3 (
    .clk_core     (core_clk),
    .clk_mod      (mod_clk),
    .rst_core_n   (rst_core_n),
    .rst_mod_n    (rst_mod_n),
    .wr_valid     (wr_valid[3]),
    .wr_slot      (wr_slot[7:6]),
    .wr_data      (wr_data[127:96]),
    .wr_full      (wr_full[15:12]),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .start_valid  (start_valid[3]),
    .start_op     (start_op[7:6]),
    .start_slot   (start_slot[7:6]),
    .start_length (start_length[47:36]),
    .start_gain   (start_gain[31:24]),
    .start_delay  (start_delay[19:15]),
    .busy         (busy[15:12]),
    .frame_sync   (frame_sync[3]),
    .group_id     (2'd3),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .sub_valid    (sub_valid[3]),
    .sub_i        (sub_i[63:48]),
    .sub_q        (sub_q[63:48]),
    .scan_in      (group_scan_out[2]),
    .scan_out     (group_scan_out[3])
  );

  // Second stage and output
  logic signed [SUM_WIDTH-1:0] sum;
  logic                        sum_is_q;
  logic [2:0]                  stage2_slot_cycle;

  // The second stage sits east of the column and the frame counter west of
  // it, so it gets a registered copy of the slot cycle (one ahead, to line
  // up) rather than the counter's net and its decode.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage2_slot_cycle <= 3'(sfb_timing_pkg::FRAME_START);
    end else begin
      stage2_slot_cycle <= frame_cycle[2:0] + 3'd1;
    end
  end

  sfb_second_stage #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_second_stage (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot_cycle  (stage2_slot_cycle),
    .sub_valid   (sub_valid),
    .sub_i       (sub_i),
    .sub_q       (sub_q),
    .sum         (sum),
    .sum_is_q    (sum_is_q)
  );

  sfb_output_stage #(
    .SUM_WIDTH (SUM_WIDTH)
  ) u_output_stage (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .sum       (sum),
    .sum_is_q  (sum_is_q),
    .out_shift (out_shift),
    .iq_swap   (iq_swap),
    .output_on (output_on),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // The groups' segments are chained here, north to south. The top's own
  // flops join the chains after placement.
  assign scan_out = 8'd0;

endmodule
