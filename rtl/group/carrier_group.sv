// Carrier group partition: four carriers from their symbol buffers to one
// sub-band sample every 8 core cycles. Every input is registered at its pin
// and every output comes from a register. V[4q + s] is in the sub-band
// register in frame cycle 8s + 4 of frame q + 1, 34 cycles after the read
// cycle of carrier s in frame q.
module carrier_group (
  input  logic        clk_core,
  input  logic        clk_mod,
  input  logic        rst_core_n,
  input  logic        rst_mod_n,
  input  logic        wr_valid,
  input  logic [1:0]  wr_slot,
  input  logic [31:0] wr_data,
  output logic [3:0]  wr_full,
  input  logic        cfg_valid,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        start_valid,
  input  logic [1:0]  start_op,
  input  logic [1:0]  start_slot,
  input  logic [11:0] start_length,
  input  logic [7:0]  start_gain,
  input  logic [4:0]  start_delay,
  output logic [3:0]  busy,
  input  logic        frame_sync,
  input  logic [1:0]  group_id,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        sub_valid,
  output logic [15:0] sub_i,
  output logic [15:0] sub_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic mod_rst_n;

  sfb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sfb_reset_sync u_mod_reset (
    .clk       (clk_mod),
    .rst_n_raw (rst_mod_n),
    .test_mode (test_mode),
    .rst_n     (mod_rst_n)
  );

  // Chains are stitched by the flow.
  assign scan_out = '0;

  // Pin registers, clk_mod
  logic        wr_valid_q;
  logic [1:0]  wr_slot_q;
  logic [31:0] wr_data_q;

  always_ff @(posedge clk_mod or negedge mod_rst_n) begin
    if (!mod_rst_n) begin
      wr_valid_q <= 1'b0;
      wr_slot_q  <= '0;
      wr_data_q  <= '0;
    end else begin
      wr_valid_q <= wr_valid;
      wr_slot_q  <= wr_slot;
      wr_data_q  <= wr_data;
    end
  end

  // Pin registers, clk_core
  logic        cfg_valid_q;
  logic [11:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        start_valid_q;
  logic [1:0]  start_op_q;
  logic [1:0]  start_slot_q;
  logic [11:0] start_length_q;
  logic [7:0]  start_gain_q;
  logic [4:0]  start_delay_q;
  logic        frame_sync_q;
  logic [1:0]  group_id_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid_q    <= 1'b0;
      cfg_addr_q     <= '0;
      cfg_data_q     <= '0;
      start_valid_q  <= 1'b0;
      start_op_q     <= '0;
      start_slot_q   <= '0;
      start_length_q <= '0;
      start_gain_q   <= '0;
      start_delay_q  <= '0;
      frame_sync_q   <= 1'b0;
      group_id_q     <= '0;
    end else begin
      cfg_valid_q    <= cfg_valid;
      cfg_addr_q     <= cfg_addr;
      cfg_data_q     <= cfg_data;
      start_valid_q  <= start_valid;
      start_op_q     <= start_op;
      start_slot_q   <= start_slot;
      start_length_q <= start_length;
      start_gain_q   <= start_gain;
      start_delay_q  <= start_delay;
      frame_sync_q   <= frame_sync;
      group_id_q     <= group_id;
    end
  end

  // Frame timing
  logic [4:0] frame_cycle;
  logic       frame_parity;
  logic       running;

  group_frame_counter u_frame_counter (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .frame_sync   (frame_sync_q),
    .frame_cycle  (frame_cycle),
    .frame_parity (frame_parity),
    .running      (running)
  );

  // Configuration
  logic [3:0][23:0] nco_freq;
  logic [3:0][23:0] step;
  logic             coef_write;
  logic [7:0]       coef_word;
  logic [31:0]      coef_high;
  logic [31:0]      coef_low;

  group_registers u_registers (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .group_id   (group_id_q),
    .cfg_valid  (cfg_valid_q),
    .cfg_addr   (cfg_addr_q),
    .cfg_data   (cfg_data_q),
    .nco_freq   (nco_freq),
    .step       (step),
    .coef_write (coef_write),
    .coef_word  (coef_word),
    .coef_high  (coef_high),
    .coef_low   (coef_low)
  );

  // Symbol buffer
  logic        buffer_run;
  logic        head_valid;
  logic        head_old;
  logic [25:0] head;
  logic        advance;
  logic        flush_mark;

  group_buffer u_buffer (
    .clk_mod     (clk_mod),
    .mod_rst_n   (mod_rst_n),
    .wr_valid    (wr_valid_q),
    .wr_slot     (wr_slot_q),
    .wr_data     (wr_data_q),
    .wr_full     (wr_full),
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .frame_cycle (frame_cycle),
    .advance     (advance),
    .flush_mark  (flush_mark),
    .run         (buffer_run),
    .head_valid  (head_valid),
    .head_old    (head_old),
    .head        (head)
  );

  // Burst control
  logic            symbol_due;
  logic            burst_start;
  logic            frame_active;
  logic            frame_clear;
  logic            frame_shift;
  logic [23:0]     frame_symbol;
  logic [3:0][7:0] gain;

  carrier_sequencer u_sequencer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_cycle  (frame_cycle),
    .start_valid  (start_valid_q),
    .start_op     (start_op_q),
    .start_slot   (start_slot_q),
    .start_length (start_length_q),
    .start_gain   (start_gain_q),
    .buffer_run   (buffer_run),
    .head_valid   (head_valid),
    .head_old     (head_old),
    .head         (head),
    .symbol_due   (symbol_due),
    .advance      (advance),
    .flush_mark   (flush_mark),
    .burst_start  (burst_start),
    .frame_active (frame_active),
    .frame_clear  (frame_clear),
    .frame_shift  (frame_shift),
    .frame_symbol (frame_symbol),
    .gain         (gain),
    .busy         (busy)
  );

  // Carrier datapath
  logic signed [15:0] resampled;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;

  group_resampler u_resampler (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_cycle  (frame_cycle),
    .step         (step),
    .start_delay  (start_delay_q),
    .burst_start  (burst_start),
    .frame_clear  (frame_clear),
    .frame_shift  (frame_shift),
    .frame_symbol (frame_symbol),
    .coef_write   (coef_write),
    .coef_word    (coef_word),
    .coef_high    (coef_high),
    .coef_low     (coef_low),
    .symbol_due   (symbol_due),
    .sample       (resampled)
  );

  carrier_mixer u_mixer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_cycle  (frame_cycle),
    .sample       (resampled),
    .gain         (gain),
    .nco_freq     (nco_freq),
    .frame_clear  (frame_clear),
    .frame_active (frame_active),
    .mixed_i      (mixed_i),
    .mixed_q      (mixed_q)
  );

  // Sub-band
  logic signed [15:0] band_i;
  logic signed [15:0] band_q;
  logic signed [16:0] band_difference;
  logic signed [16:0] band_sum;

  first_stage u_first_stage (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_cycle     (frame_cycle),
    .mixed_i         (mixed_i),
    .mixed_q         (mixed_q),
    .band_i          (band_i),
    .band_q          (band_q),
    .band_difference (band_difference),
    .band_sum        (band_sum)
  );

  sub_band_rotator u_rotator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_cycle     (frame_cycle),
    .frame_parity    (frame_parity),
    .running         (running),
    .band_i          (band_i),
    .band_q          (band_q),
    .band_difference (band_difference),
    .band_sum        (band_sum),
    .sub_valid       (sub_valid),
    .sub_i           (sub_i),
    .sub_q           (sub_q)
  );

endmodule
