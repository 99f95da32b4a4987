// Second-stage synthesizer. Each group's sub-band sample is captured next to
// the group, and one real component of P_r = sum_g W(g r) V_g is formed a
// cycle, so the four branches take eight cycles, I before Q. Every tap has
// its own multiplier, fed by the new P_r for tap 0 and by the branch's delay
// line for the others, with the prototype taps as constants. Each multiplier
// leaves two partial products, which go straight into the sum over the taps,
// one component of B[4 q + r] a cycle.
module sfb_second_stage #(
  parameter int TAPS      = sfb_coef_pkg::STAGE2_TAPS,
  parameter int SUM_WIDTH = 37
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  slot_cycle,
  input  logic [3:0]                  sub_valid,
  input  logic [63:0]                 sub_i,
  input  logic [63:0]                 sub_q,
  output logic signed [SUM_WIDTH-1:0] sum,
  output logic                        sum_is_q
);

  import sfb_timing_pkg::*;

  localparam int GROUPS = (TAPS + 3) / 4;

  // Pipeline phase: component k = 2 r + (Q) is formed in cycle k after the inputs are loaded
  logic [2:0] form_phase;
  logic [2:0] select_phase;

  assign form_phase   = slot_cycle - 3'(INPUT_PHASE);
  assign select_phase = form_phase - 3'd1;

  // The sum register is five cycles behind the forming stage.
  assign sum_is_q = ~form_phase[0];

  // Input registers, one bank next to each group
  logic signed [15:0] in_i [4];
  logic signed [15:0] in_q [4];

  for (genvar g = 0; g < 4; g++) begin : g_input
    logic               load_clk;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    // Gates open while in reset: from a random start the reset can be low
    // with no falling edge, and a closed gate would keep its bank's start value.
    sfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (sub_valid[g] | !rst_n),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i <= 16'sd0;
        sample_q <= 16'sd0;
      end else begin
        sample_i <= sub_i[16*g +: 16];
        sample_q <= sub_q[16*g +: 16];
      end
    end

    assign in_i[g] = sample_i;
    assign in_q[g] = sample_q;

    a_sub_phase : assert property (@(posedge clk) disable iff (!rst_n)
      sub_valid[g] |-> (slot_cycle == 3'(SUB_PHASE)));
  end

  // One component of P_r. Term g is rotated by j^(g r): the rotation picks
  // I or Q and a sign, and g = 0 is never rotated.
  logic [1:0]         form_branch;
  logic               form_q;
  logic signed [17:0] term [4];
  logic signed [17:0] p_value;
  logic signed [17:0] p_i_hold;

  assign form_branch = form_phase[2:1];
  assign form_q      = form_phase[0];

  for (genvar g = 0; g < 4; g++) begin : g_term
    logic [1:0]         turn;
    logic               take_q;
    logic               negate;
    logic signed [17:0] part;

    assign turn   = 2'(g) * form_branch;
    assign take_q = turn[0] ^ form_q;
    assign negate = turn[1] ^ (turn[0] & ~form_q);
    assign part   = take_q ? 18'(in_q[g]) : 18'(in_i[g]);
    assign term[g] = negate ? -part : part;
  end

  logic hold_clk;

  sfb_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (!select_phase[0] | !rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_value <= 18'sd0;
    end else begin
      p_value <= term[0] + term[1] + term[2] + term[3];
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_i_hold <= 18'sd0;
    end else begin
      p_i_hold <= p_value;
    end
  end

  // Delay lines, P_r[q - 1] onwards, shifted after the Q pass of branch r
  logic [1:0]  select_branch;
  logic        select_q;
  logic [35:0] line [4][TAPS-1];

  assign select_branch = select_phase[2:1];
  assign select_q      = select_phase[0];

  for (genvar r = 0; r < 4; r++) begin : g_line
    logic        shift_clk;
    logic [35:0] entry [TAPS-1];

    sfb_clock_gate u_gate (
      .clk     (clk),
      .enable  ((select_q & (select_branch == 2'(r))) | !rst_n),
      .scan_en (scan_en),
      .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < TAPS - 1; k++) begin
          entry[k] <= 36'd0;
        end
      end else begin
        entry[0] <= {p_i_hold, p_value};
        for (int k = 1; k < TAPS - 1; k++) begin
          entry[k] <= entry[k-1];
        end
      end
    end

    assign line[r] = entry;
  end

  // Operands, picked from the new P_r for tap 0 and from the delay line for
  // the others. Each multiplier has its own copy of the branch number, which
  // selects its tap constants, to keep that fanout off the multiplier path.
  logic signed [17:0] operand        [TAPS];
  logic [1:0]         product_branch [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_operand
    logic signed [17:0] picked;

    if (k == 0) begin : g_new
      assign picked = p_value;
    end else begin : g_old
      logic [35:0] entry;
      assign entry  = line[select_branch][k-1];
      assign picked = select_q ? entry[17:0] : entry[35:18];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        operand[k]        <= 18'sd0;
        product_branch[k] <= 2'd0;
      end else begin
        operand[k]        <= picked;
        product_branch[k] <= select_branch;
      end
    end
  end

  // Products by the high and low byte of each tap, with the taps as constants
  logic signed [25:0] high_part [TAPS];
  logic signed [25:0] low_part  [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_product
    logic [15:0]        tap;
    logic signed [7:0]  tap_high;
    logic signed [8:0]  tap_low;
    logic signed [25:0] high_value;
    logic signed [25:0] low_value;

    always_comb begin
      case (product_branch[k])
        2'd0:    tap = sfb_coef_pkg::H2[16*(4*k+0) +: 16];
        2'd1:    tap = sfb_coef_pkg::H2[16*(4*k+1) +: 16];
        2'd2:    tap = sfb_coef_pkg::H2[16*(4*k+2) +: 16];
        default: tap = sfb_coef_pkg::H2[16*(4*k+3) +: 16];
      endcase
    end

    assign tap_high = tap[15:8];
    assign tap_low  = {1'b0, tap[7:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_value <= 26'sd0;
        low_value  <= 26'sd0;
      end else begin
        high_value <= operand[k] * tap_high;
        low_value  <= operand[k] * tap_low;
      end
    end

    assign high_part[k] = high_value;
    assign low_part[k]  = low_value;
  end

  // Sum over the taps, in groups of four and then in total
  logic signed [SUM_WIDTH-1:0] group_total [GROUPS];
  logic signed [SUM_WIDTH-1:0] group_sum   [GROUPS];
  logic signed [SUM_WIDTH-1:0] total;

  always_comb begin
    for (int n = 0; n < GROUPS; n++) begin
      group_total[n] = '0;
      for (int k = 4 * n; k < 4 * n + 4; k++) begin
        if (k < TAPS) begin
          group_total[n] = group_total[n] + (SUM_WIDTH'(high_part[k]) <<< 8) + SUM_WIDTH'(low_part[k]);
        end
      end
    end
    total = '0;
    for (int n = 0; n < GROUPS; n++) begin
      total = total + group_sum[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < GROUPS; n++) begin
        group_sum[n] <= '0;
      end
      sum <= '0;
    end else begin
      group_sum <= group_total;
      sum       <= total;
    end
  end

endmodule
