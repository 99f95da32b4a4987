// Range-rate predictor. It holds RANGE_RATE, RF_FREQ and NOMINAL_STEP, and a
// write to any of them starts an update of all 16 carriers: NCO_FREQ and then
// STEP for carrier 0, then carrier 1, and so on, as 32 bus writes. Each
// product comes from one radix-4 Booth multiplier that takes two bits of the
// range rate a cycle. A write during an update restarts it at carrier 0,
// after any bus write already granted.
module sfb_predictor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        set_range,
  input  logic        set_rf,
  input  logic        set_nominal,
  input  logic [3:0]  set_index,
  input  logic [23:0] set_value,
  output logic        update_active,
  output logic        update_request,
  output logic [11:0] update_addr,
  output logic [31:0] update_data,
  input  logic        update_grant
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    MULTIPLY = 2'd1,
    ROUND    = 2'd2,
    REQUEST  = 2'd3
  } state_t;

  logic [19:0] range_rate;
  logic [19:0] rf_freq [16];
  logic [23:0] nominal_step [16];

  state_t      state;
  logic [3:0]  carrier;
  logic        is_step;
  logic [3:0]  digit;
  logic [26:0] high;
  logic [19:0] low;
  logic [23:0] result;
  logic        trigger;

  // Registers
  logic range_clk;

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  sfb_clock_gate u_range_gate (
    .clk     (clk),
    .enable  (set_range | !rst_n),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_rate <= 20'd0;
    end else begin
      range_rate <= set_value[19:0];
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_carrier
    logic        rf_clk;
    logic        nominal_clk;
    logic [19:0] rf_value;
    logic [23:0] nominal_value;

    sfb_clock_gate u_rf_gate (
      .clk     (clk),
      .enable  ((set_rf & (set_index == 4'(c))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (rf_clk)
    );

    sfb_clock_gate u_nominal_gate (
      .clk     (clk),
      .enable  ((set_nominal & (set_index == 4'(c))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (nominal_clk)
    );

    always_ff @(posedge rf_clk or negedge rst_n) begin
      if (!rst_n) begin
        rf_value <= 20'd0;
      end else begin
        rf_value <= set_value[19:0];
      end
    end

    always_ff @(posedge nominal_clk or negedge rst_n) begin
      if (!rst_n) begin
        nominal_value <= 24'd0;
      end else begin
        nominal_value <= set_value;
      end
    end

    assign rf_freq[c]      = rf_value;
    assign nominal_step[c] = nominal_value;
  end

  // Booth digit of the range rate
  logic [33:0] range_bits;
  logic [2:0]  booth;
  logic [23:0] multiplicand;
  logic [26:0] addend;
  logic [26:0] high_sum;

  assign range_bits   = {13'd0, range_rate, 1'b0};
  assign booth        = range_bits[2*digit +: 3];
  assign multiplicand = is_step ? nominal_step[carrier] : {4'd0, rf_freq[carrier]};

  always_comb begin
    case (booth)
      3'b001, 3'b010: addend = {3'd0, multiplicand};
      3'b011:         addend = {2'd0, multiplicand, 1'b0};
      3'b100:         addend = -{2'd0, multiplicand, 1'b0};
      3'b101, 3'b110: addend = -{3'd0, multiplicand};
      default:        addend = 27'd0;
    endcase
  end

  assign high_sum = high + addend;

  // Rounding and saturation
  logic signed [46:0] product;
  logic signed [35:0] nco_scaled;
  logic signed [35:0] nco_rounded;
  logic signed [15:0] step_scaled;
  logic signed [15:0] step_delta;
  logic signed [25:0] step_base;
  logic signed [25:0] step_sum;
  logic [23:0]        nco_value;
  logic [23:0]        step_value;

  assign product     = {high, low};
  assign nco_scaled  = 36'(product >>> 11) + 36'sd1;
  assign nco_rounded = nco_scaled >>> 1;
  assign step_scaled = 16'(product >>> 31) + 16'sd1;
  assign step_delta  = step_scaled >>> 1;
  assign step_base   = {2'd0, multiplicand};
  assign step_sum    = step_base + 26'(step_delta);

  always_comb begin
    if (nco_rounded > 36'sh7fffff) begin
      nco_value = 24'h7fffff;
    end else if (nco_rounded < -36'sh800000) begin
      nco_value = 24'h800000;
    end else begin
      nco_value = nco_rounded[23:0];
    end
  end

  always_comb begin
    if (step_sum < 0) begin
      step_value = 24'd0;
    end else if (step_sum > 26'sh0ffffff) begin
      step_value = 24'hffffff;
    end else begin
      step_value = step_sum[23:0];
    end
  end

  // Update sequence
  assign trigger = set_range | set_rf | set_nominal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      carrier <= 4'd0;
      is_step <= 1'b0;
    end else if (trigger) begin
      state   <= MULTIPLY;
      carrier <= 4'd0;
      is_step <= 1'b0;
    end else begin
      case (state)
        MULTIPLY: begin
          if (digit == 4'd9) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (update_grant) begin
            is_step <= ~is_step;
            carrier <= carrier + {3'd0, is_step};
            state   <= (is_step && (carrier == 4'd15)) ? IDLE : MULTIPLY;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The product and the result load only while an update runs. Gates open
  // while in reset: from a random start the reset can be low with no
  // falling edge, and a closed gate would keep its bank's start value.
  logic product_clk;
  logic result_clk;
  logic product_load;
  logic product_step;

  assign product_step = ~trigger & (state == MULTIPLY);
  assign product_load = trigger | (state == MULTIPLY) | ((state == REQUEST) & update_grant);

  sfb_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_load | !rst_n),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  sfb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  ((~trigger & (state == ROUND)) | !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      digit <= 4'd0;
      high  <= 27'd0;
      low   <= 20'd0;
    end else if (product_step) begin
      high  <= {{2{high_sum[26]}}, high_sum[26:2]};
      low   <= {high_sum[1:0], low[19:2]};
      digit <= digit + 4'd1;
    end else begin
      digit <= 4'd0;
      high  <= 27'd0;
      low   <= 20'd0;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= 24'd0;
    end else begin
      result <= is_step ? step_value : nco_value;
    end
  end

  assign update_active  = (state != IDLE);
  assign update_request = (state == REQUEST);
  assign update_addr    = {carrier[3:2], 7'b1000000, carrier[1:0], is_step};
  assign update_data    = is_step ? {8'd0, result} : {{8{result[23]}}, result};

endmodule
