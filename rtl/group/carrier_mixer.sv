// Burst gain, NCO and complex mixer of the four carriers, one carrier per
// slot. The NCO phases rotate through four banks like the resampler state.
// One multiplier forms the four mixer products in slot cycles 3 to 6, ordered
// so that each output pairs a finished product with the halves of the next.
module carrier_mixer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4:0]            frame_cycle,
  input  logic signed [15:0]    sample,
  input  logic [3:0][7:0]       gain,
  input  logic [3:0][23:0]      nco_freq,
  input  logic                  frame_clear,
  input  logic                  frame_active,
  output logic signed [15:0]    mixed_i,
  output logic signed [15:0]    mixed_q
);

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [2:0] slot_cycle;
  logic [1:0] slot;

  assign slot_cycle = frame_cycle[2:0];
  assign slot       = frame_cycle[4:3];

  // Slot-cycle clocks. Each bank loads in its own cycles of the slot, so it
  // is clocked only then. Gates open while in reset: from a random start the
  // reset can be low with no falling edge, and a closed gate would keep its
  // bank's start value.
  logic gain_clk;
  logic cycle1_clk;
  logic cycle3_clk;
  logic cycle5_clk;
  logic cycle6_clk;
  logic cycle7_clk;

  sfb_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd6 || slot_cycle == 3'd2 || !rst_n),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  sfb_clock_gate u_cycle1_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd1 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle1_clk)
  );

  sfb_clock_gate u_cycle3_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd3 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle3_clk)
  );

  sfb_clock_gate u_cycle5_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd5 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle5_clk)
  );

  sfb_clock_gate u_cycle6_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd6 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle6_clk)
  );

  sfb_clock_gate u_cycle7_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd7 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle7_clk)
  );

  // Gain, in-phase in slot cycle 7, quadrature in slot cycle 3
  logic [1:0]         gain_slot;
  logic [7:0]         gain_value;
  logic signed [24:0] gained;
  logic signed [15:0] gain_i;
  logic signed [15:0] gain_q;

  assign gain_slot = (slot_cycle == 3'd6) ? slot - 2'd1 : slot - 2'd2;
  assign gained    = sample * signed'({1'b0, gain_value}) + 25'sd128;

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_value <= '0;
    end else begin
      gain_value <= gain[gain_slot];
    end
  end

  always_ff @(posedge cycle7_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= '0;
    end else begin
      gain_i <= 16'(gained >>> 8);
    end
  end

  always_ff @(posedge cycle3_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
    end else begin
      gain_q <= 16'(gained >>> 8);
    end
  end

  // NCO phases, advanced after each frame and zero at a release
  logic [3:0][23:0] phase;
  logic [9:0]       address;
  logic [8:0]       table_index;
  logic [15:0]      table_value;
  logic [15:0]      sine_low;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  assign address     = phase[0][23:14];
  assign table_index = (slot_cycle == 3'd4) ? {1'b0, address[7:0]} : 9'd256 - {1'b0, address[7:0]};

  always_ff @(posedge cycle1_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase[0] <= frame_clear ? '0 : phase[3] + nco_freq[slot - 2'd1];
      phase[1] <= phase[0];
      phase[2] <= phase[1];
      phase[3] <= phase[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_value <= '0;
    end else begin
      table_value <= sfb_coef_pkg::SINE_QUARTER[16*table_index +: 16];
    end
  end

  always_ff @(posedge cycle5_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_low <= '0;
    end else begin
      sine_low <= table_value;
    end
  end

  always_ff @(posedge cycle6_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine   <= '0;
    end else begin
      case (address[9:8])
        2'd0: begin
          cosine <= table_value;
          sine   <= sine_low;
        end
        2'd1: begin
          cosine <= -sine_low;
          sine   <= table_value;
        end
        2'd2: begin
          cosine <= -table_value;
          sine   <= -sine_low;
        end
        default: begin
          cosine <= sine_low;
          sine   <= -table_value;
        end
      endcase
    end
  end

  // Mixer products: G_i cos (cycle 3), G_q sin (4), G_i sin (5), G_q cos (6)
  logic signed [15:0] mix_data;
  logic signed [15:0] mix_coef;
  logic signed [23:0] mix_low;
  logic signed [23:0] mix_high;
  logic signed [31:0] halves_sum;
  logic signed [31:0] product;
  logic signed [32:0] combined;
  logic signed [17:0] combined_scaled;
  logic               active_late;
  logic               active_last;
  logic               mix_use_i;
  logic               mix_use_sine;

  assign mix_data = mix_use_i ? gain_i : gain_q;
  assign mix_coef = mix_use_sine ? sine : cosine;

  group_product_halves #(
    .DATA_BITS (16)
  ) u_product (
    .clk   (clk),
    .rst_n (rst_n),
    .data  (mix_data),
    .coef  (mix_coef),
    .low   (mix_low),
    .high  (mix_high)
  );

  assign halves_sum = (32'(mix_high) <<< 8) + 32'(mix_low);

  // In slot cycle 5 the product register holds G_i cos and the halves are
  // G_q sin; in slot cycle 7 they are G_i sin and G_q cos.
  always_comb begin
    if (slot_cycle == 3'd5) begin
      combined = 33'(product) - 33'(halves_sum) + 33'sd16384;
    end else begin
      combined = 33'(product) + 33'(halves_sum) + 33'sd16384;
    end
  end

  assign combined_scaled = 18'(combined >>> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product      <= '0;
      mix_use_i    <= 1'b0;
      mix_use_sine <= 1'b0;
    end else begin
      product      <= halves_sum;
      mix_use_i    <= !slot_cycle[0];
      mix_use_sine <= (slot_cycle == 3'd3 || slot_cycle == 3'd4);
    end
  end

  always_ff @(posedge cycle1_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_late <= 1'b0;
      active_last <= 1'b0;
    end else begin
      active_late <= frame_active;
      active_last <= active_late;
    end
  end

  // Idle carriers give exact zeros, whatever the memories hold.
  always_ff @(posedge cycle5_clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_i <= '0;
    end else begin
      mixed_i <= active_last ? saturate16(combined_scaled) : '0;
    end
  end

  always_ff @(posedge cycle7_clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_q <= '0;
    end else begin
      mixed_q <= active_last ? saturate16(combined_scaled) : '0;
    end
  end

endmodule
