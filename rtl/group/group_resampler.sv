// Arbitrary-ratio resampler of the four carriers, one carrier per slot.
// The time accumulators and delay lines rotate through four banks, one step
// a slot, so the carrier in work always sits in bank 0. Four multipliers take
// one coefficient word (four taps) a cycle: the in-phase pass over phases p
// and p + 1 in slot cycles 6 to 1, the quadrature pass in cycles 2 to 5.
// Each pair of cycles gives one rounded phase sum, and the two neighbouring
// phases are then interpolated by the weight f.
module group_resampler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4:0]            frame_cycle,
  input  logic [3:0][23:0]      step,
  input  logic [4:0]            start_delay,
  input  logic                  burst_start,
  input  logic                  frame_clear,
  input  logic                  frame_shift,
  input  logic [23:0]           frame_symbol,
  input  logic                  coef_write,
  input  logic [7:0]            coef_word,
  input  logic [31:0]           coef_high,
  input  logic [31:0]           coef_low,
  output logic                  symbol_due,
  output logic signed [15:0]    sample
);

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  localparam int TAPS = 8;

  logic [2:0]  slot_cycle;
  logic [1:0]  slot;
  logic [2:0]  pass;
  logic        upper_half;
  logic        quadrature;

  assign slot_cycle = frame_cycle[2:0];
  assign slot       = frame_cycle[4:3];
  assign upper_half = pass[0] ^ pass[1];
  assign quadrature = pass[2];

  // Pass 0 is in slot cycle 6; counted one cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
    end else begin
      pass <= slot_cycle + 3'd3;
    end
  end

  // Time accumulators
  logic [3:0][23:0] mu;
  logic [24:0]      mu_sum;
  logic [23:0]      slot_step;
  logic [28:0]      delayed_product;
  logic [23:0]      delayed_start;

  assign delayed_product = start_delay * slot_step;
  assign delayed_start   = 24'(delayed_product >> 5);
  assign symbol_due      = mu_sum[24];

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic cycle0_clk;
  logic cycle1_clk;

  sfb_clock_gate u_cycle0_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd0 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle0_clk)
  );

  sfb_clock_gate u_cycle1_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd1 || !rst_n),
    .scan_en (scan_en),
    .gclk    (cycle1_clk)
  );

  always_ff @(posedge cycle0_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_sum    <= '0;
      slot_step <= '0;
    end else begin
      mu_sum    <= {1'b0, mu[3]} + {1'b0, step[slot]};
      slot_step <= step[slot];
    end
  end

  always_ff @(posedge cycle1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu <= '0;
    end else begin
      mu[0] <= burst_start ? delayed_start : mu_sum[23:0];
      mu[1] <= mu[0];
      mu[2] <= mu[1];
      mu[3] <= mu[2];
    end
  end

  // Coefficients
  logic [63:0] coef;

  group_coefficient_port u_coefficients (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot_cycle  (slot_cycle),
    .phase       (mu[0][23:17]),
    .coef_write  (coef_write),
    .coef_word   (coef_word),
    .coef_high   (coef_high),
    .coef_low    (coef_low),
    .coef        (coef)
  );

  // Delay lines, {q, i} per symbol, x[0] newest
  logic                           line_clk;
  logic [3:0][TAPS-1:0][23:0]     line;

  // The gate also opens in reset. A simulation that starts with the reset
  // already low sees no reset edge, and the bank is then cleared by a clock.
  sfb_clock_gate u_line_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd5 || !rst_n),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      if (frame_clear) begin
        line[0] <= {{(TAPS-1){24'h000000}}, frame_symbol};
      end else if (frame_shift) begin
        line[0] <= {line[3][TAPS-2:0], frame_symbol};
      end else begin
        line[0] <= line[3];
      end
      line[1] <= line[0];
      line[2] <= line[1];
      line[3] <= line[2];
    end
  end

  // Products
  logic signed [11:0]      symbol       [4];
  logic signed [19:0]      product_low  [4];
  logic signed [19:0]      product_high [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    logic [23:0] entry;

    assign entry       = line[0][tap + (upper_half ? 4 : 0)];
    assign symbol[tap] = quadrature ? entry[23:12] : entry[11:0];

    group_product_halves #(
      .DATA_BITS (12)
    ) u_product (
      .clk   (clk),
      .rst_n (rst_n),
      .data  (symbol[tap]),
      .coef  (coef[16*tap +: 16]),
      .low   (product_low[tap]),
      .high  (product_high[tap])
    );
  end

  // Word sums and rounded phase sums
  logic signed [29:0] word_sum;
  logic signed [29:0] word_sum_last;
  logic signed [30:0] phase_sum;
  logic signed [18:0] phase_scaled;
  logic signed [15:0] phase_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sum      <= '0;
      word_sum_last <= '0;
      phase_out     <= '0;
    end else begin
      word_sum <= (30'(product_high[0]) <<< 8) + 30'(product_low[0])
                + (30'(product_high[1]) <<< 8) + 30'(product_low[1])
                + (30'(product_high[2]) <<< 8) + 30'(product_low[2])
                + (30'(product_high[3]) <<< 8) + 30'(product_low[3]);
      word_sum_last <= word_sum;
      phase_out     <= saturate16(phase_scaled);
    end
  end

  assign phase_sum    = 31'(word_sum) + 31'(word_sum_last) + 31'sd2048;
  assign phase_scaled = 19'(phase_sum >>> 12);

  // Interpolation between phases p and p + 1
  logic [7:0]         weight;
  logic signed [15:0] phase_low;
  logic signed [16:0] difference;
  logic signed [25:0] weighted;
  logic signed [17:0] interpolated;

  logic phase_low_clk;

  sfb_clock_gate u_phase_low_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd2 || slot_cycle == 3'd6 || !rst_n),
    .scan_en (scan_en),
    .gclk    (phase_low_clk)
  );

  always_ff @(posedge cycle1_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '0;
    end else begin
      weight <= mu[0][16:9];
    end
  end

  always_ff @(posedge phase_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_low <= '0;
    end else begin
      phase_low <= phase_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      weighted   <= '0;
      sample     <= '0;
    end else begin
      difference <= 17'(phase_out) - 17'(phase_low);
      weighted   <= signed'({1'b0, weight}) * difference + 26'sd128;
      sample     <= saturate16(19'(interpolated));
    end
  end

  assign interpolated = 18'(phase_low) + 18'(weighted >>> 8);

endmodule
