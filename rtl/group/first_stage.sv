// First-stage synthesizer: four carriers into one sub-band at 17.5 MS/s.
// The carrier histories rotate through four banks, one step a slot, so that
// in the window of output phase r bank 0 holds carrier r (its new sample
// still in the mixer register), bank 1 carrier r - 1, bank 2 carrier r - 2
// and bank 3 carrier r + 1. Branches b and 3 - b share their taps in reverse
// order, so each pair is pre-added and multiplied once: every multiplier
// takes taps 2m and 2m + 1 of both pairs, in-phase and quadrature, over the
// eight cycles of the window, and the newest sample goes last.
module first_stage (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [4:0]            frame_cycle,
  input  logic signed [15:0]    mixed_i,
  input  logic signed [15:0]    mixed_q,
  output logic signed [15:0]    band_i,
  output logic signed [15:0]    band_q,
  output logic signed [16:0]    band_difference,
  output logic signed [16:0]    band_sum
);

  localparam int TAPS        = sfb_coef_pkg::TAPS_PER_BRANCH;
  localparam int MULTIPLIERS = (TAPS + 1) / 2;
  localparam int LOWER_GROUP = (MULTIPLIERS + 1) / 2;

  function automatic logic signed [15:0] h1(input int index);
    return sfb_coef_pkg::H1[16*index +: 16];
  endfunction

  // Bits of A[n] plus rounding: a pre-added value is at most 2^16.
  function automatic int sum_bits();
    longint bound;
    int     bits;
    bound = 0;
    for (int k = 0; k < TAPS; k++) begin
      bound += (h1(4 * k) < 0) ? -longint'(h1(4 * k)) : longint'(h1(4 * k));
      bound += (h1(4 * k + 1) < 0) ? -longint'(h1(4 * k + 1)) : longint'(h1(4 * k + 1));
    end
    bound = bound * 65536 + 32768;
    bits = 1;
    while ((longint'(1) << (bits - 1)) <= bound) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int SUM_BITS = sum_bits();

  // Component of j^turns (i, q): i, -q, -i, q in-phase; q, i, -q, -i quadrature
  function automatic logic signed [16:0] rotated_part(input logic [31:0] entry, input logic [1:0] turns,
                                                      input logic quadrature);
    logic               use_q;
    logic               negate;
    logic signed [16:0] value;
    use_q  = quadrature ? !turns[0] : turns[0];
    negate = quadrature ? turns[1] : turns[0] ^ turns[1];
    value  = use_q ? 17'(signed'(entry[31:16])) : 17'(signed'(entry[15:0]));
    return negate ? -value : value;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-1:0] scaled;
    scaled = value >>> 16;
    if (scaled > SUM_BITS'(32767)) begin
      return 16'sd32767;
    end else if (scaled < -SUM_BITS'(32768)) begin
      return -16'sd32768;
    end else begin
      return scaled[15:0];
    end
  endfunction

  logic [2:0] slot_cycle;
  logic [1:0] slot;
  logic [2:0] window_cycle;
  logic [2:0] coef_cycle;
  logic [2:0] sum_cycle;

  assign slot_cycle = frame_cycle[2:0];
  assign slot       = frame_cycle[4:3];

  // The window of output phase r starts in slot cycle 4. These count the
  // window cycle of the data at each stage, one cycle ahead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_cycle <= '0;
      coef_cycle   <= '0;
      sum_cycle    <= '0;
    end else begin
      window_cycle <= slot_cycle + 3'd5;
      coef_cycle   <= slot_cycle + 3'd4;
      sum_cycle    <= slot_cycle + 3'd2;
    end
  end

  // Carrier histories, {q, i} per sample
  logic                      history_clk;
  logic [TAPS-2:0][31:0]     bank0;
  logic [TAPS-1:0][31:0]     bank1;
  logic [TAPS-1:0][31:0]     bank2;
  logic [TAPS-1:0][31:0]     bank3;
  logic [1:0]                phase;

  // The gate also opens in reset. A simulation that starts with the reset
  // already low sees no reset edge, and the histories are then cleared by a clock.
  sfb_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd3 || !rst_n),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  // The mixer register still holds the previous carrier's sample here, which
  // enters bank 1 as its newest entry.
  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank0 <= '0;
      bank1 <= '0;
      bank2 <= '0;
      bank3 <= '0;
      phase <= '0;
    end else begin
      bank1 <= {bank0, mixed_q, mixed_i};
      bank2 <= bank1;
      bank3 <= bank2;
      bank0 <= bank3[TAPS-2:0];
      phase <= slot - 2'd2;
    end
  end

  // Turns of j applied to each role at output phase r: s n mod 4
  logic [1:0] turns_a_first;
  logic [1:0] turns_a_second;
  logic [1:0] turns_b_first;
  logic [1:0] turns_b_second;

  assign turns_a_first  = {1'b0, phase[0]};
  assign turns_a_second = {phase[0] ^ phase[1], 1'b0};
  assign turns_b_first  = {phase[1], 1'b0};
  assign turns_b_second = {phase[0], phase[0]};

  logic signed [25:0] product_low  [MULTIPLIERS];
  logic signed [25:0] product_high [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    localparam int  TAP_LOW   = 2 * m;
    localparam bit  HAS_HIGH  = (2 * m + 1) < TAPS;
    localparam int  TAP_HIGH  = HAS_HIGH ? 2 * m + 1 : 2 * m;
    localparam logic signed [15:0] COEF_B_LOW  = h1(4 * TAP_LOW + 1);
    localparam logic signed [15:0] COEF_B_HIGH = HAS_HIGH ? h1(4 * TAP_HIGH + 1) : 16'sd0;
    localparam logic signed [15:0] COEF_A_HIGH = HAS_HIGH ? h1(4 * TAP_HIGH) : 16'sd0;
    localparam logic signed [15:0] COEF_A_LOW  = h1(4 * TAP_LOW);

    logic [31:0]        newest;
    logic [31:0]        first;
    logic [31:0]        second;
    logic [1:0]         turns_first;
    logic [1:0]         turns_second;
    logic               quadrature;
    logic signed [16:0] first_part;
    logic signed [16:0] second_part;
    logic signed [17:0] pre_add;
    logic signed [17:0] pre_add_q;
    logic signed [15:0] coef;

    if (m == 0) begin : g_new_sample
      assign newest = {mixed_q, mixed_i};
    end else begin : g_history
      assign newest = bank0[TAP_LOW - 1];
    end

    // One complex product in each pair of window cycles, in-phase first, in
    // the order pair B tap 2m, pair B tap 2m + 1, pair A tap 2m + 1 and pair A
    // tap 2m. The new sample of multiplier 0 is thus taken last.
    always_comb begin
      case (window_cycle[2:1])
        2'd0: begin
          first  = bank1[TAP_LOW];
          second = bank2[TAPS - 1 - TAP_LOW];
        end
        2'd1: begin
          first  = bank1[TAP_HIGH];
          second = bank2[TAPS - 1 - TAP_HIGH];
        end
        2'd2: begin
          first  = bank0[TAP_HIGH - 1];
          second = bank3[TAPS - 1 - TAP_HIGH];
        end
        default: begin
          first  = newest;
          second = bank3[TAPS - 1 - TAP_LOW];
        end
      endcase
    end

    assign quadrature   = window_cycle[0];
    assign turns_first  = window_cycle[2] ? turns_a_first : turns_b_first;
    assign turns_second = window_cycle[2] ? turns_a_second : turns_b_second;
    assign first_part   = rotated_part(first, turns_first, quadrature);
    assign second_part  = rotated_part(second, turns_second, quadrature);
    assign pre_add      = 18'(first_part) + 18'(second_part);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pre_add_q <= '0;
      end else begin
        pre_add_q <= pre_add;
      end
    end

    always_comb begin
      case (coef_cycle)
        3'd0, 3'd1: coef = COEF_B_LOW;
        3'd2, 3'd3: coef = COEF_B_HIGH;
        3'd4, 3'd5: coef = COEF_A_HIGH;
        default:    coef = COEF_A_LOW;
      endcase
    end

    group_product_halves #(
      .DATA_BITS (18)
    ) u_product (
      .clk   (clk),
      .rst_n (rst_n),
      .data  (pre_add_q),
      .coef  (coef),
      .low   (product_low[m]),
      .high  (product_high[m])
    );
  end

  // Sums of the multipliers' products, in two groups
  logic signed [SUM_BITS-1:0] group_sum [2];
  logic signed [SUM_BITS-1:0] group_next [2];

  always_comb begin
    group_next[0] = '0;
    group_next[1] = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      if (m < LOWER_GROUP) begin
        group_next[0] = group_next[0] + (SUM_BITS'(product_high[m]) <<< 8) + SUM_BITS'(product_low[m]);
      end else begin
        group_next[1] = group_next[1] + (SUM_BITS'(product_high[m]) <<< 8) + SUM_BITS'(product_low[m]);
      end
    end
  end

  // Accumulation over the window. The start value 2^15 rounds U.
  logic signed [SUM_BITS-1:0] sum_i;
  logic signed [SUM_BITS-1:0] sum_q;
  logic signed [SUM_BITS-1:0] sum_start;

  assign sum_start = (sum_cycle[2:1] == 2'd0) ? SUM_BITS'(32768) : (sum_cycle[0] ? sum_q : sum_i);

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic sum_i_clk;
  logic sum_q_clk;
  logic band_clk;
  logic pair_clk;

  sfb_clock_gate u_sum_i_gate (
    .clk     (clk),
    .enable  (!sum_cycle[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (sum_i_clk)
  );

  sfb_clock_gate u_sum_q_gate (
    .clk     (clk),
    .enable  (sum_cycle[0] || !rst_n),
    .scan_en (scan_en),
    .gclk    (sum_q_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum[0] <= '0;
      group_sum[1] <= '0;
    end else begin
      group_sum[0] <= group_next[0];
      group_sum[1] <= group_next[1];
    end
  end

  always_ff @(posedge sum_i_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
    end else begin
      sum_i <= sum_start + group_sum[0] + group_sum[1];
    end
  end

  always_ff @(posedge sum_q_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_start + group_sum[0] + group_sum[1];
    end
  end

  // U = sat16((A + 2^15) >>> 16), both sums complete in slot cycle 7
  sfb_clock_gate u_band_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd7 || !rst_n),
    .scan_en (scan_en),
    .gclk    (band_clk)
  );

  sfb_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd0 || !rst_n),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge band_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_i <= '0;
      band_q <= '0;
    end else begin
      band_i <= saturate16(sum_i);
      band_q <= saturate16(sum_q);
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_difference <= '0;
      band_sum        <= '0;
    end else begin
      band_difference <= 17'(band_i) - 17'(band_q);
      band_sum        <= 17'(band_i) + 17'(band_q);
    end
  end

endmodule
