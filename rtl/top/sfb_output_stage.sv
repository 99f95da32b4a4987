// Output stage: OUT_SHIFT scaling with rounding and saturation to 14 bits.
// The second stage delivers I and then Q of each composite sample, and both
// leave together with out_valid. With IQ_SWAP set, I leaves on out_q and Q
// on out_i, which mirrors the composite's spectrum about DC.
module sfb_output_stage #(
  parameter int SUM_WIDTH = 37
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic signed [SUM_WIDTH-1:0] sum,
  input  logic                        sum_is_q,
  input  logic [2:0]                  out_shift,
  input  logic                        iq_swap,
  input  logic                        output_on,
  output logic                        out_valid,
  output logic [13:0]                 out_i,
  output logic [13:0]                 out_q
);

  localparam int SHIFT_MIN = 10;
  localparam int WIDTH = SUM_WIDTH - SHIFT_MIN + 1;

  logic [2:0]              shift_hold;
  logic                    swap_hold;
  logic [2:0]              shift;
  logic signed [WIDTH-1:0] scaled;
  logic signed [WIDTH-1:0] rounded;
  logic [13:0]             limited;
  logic [13:0]             i_hold;

  // (B + 2^(z-1)) >>> z as ((B >>> (z-1)) + 1) >>> 1, with z = 11 + OUT_SHIFT
  assign shift   = sum_is_q ? shift_hold : out_shift;
  assign scaled  = WIDTH'(sum >>> (SHIFT_MIN + {28'd0, shift})) + WIDTH'(1);
  assign rounded = scaled >>> 1;

  always_comb begin
    if (rounded > WIDTH'(8191)) begin
      limited = 14'h1fff;
    end else if (rounded < -WIDTH'(8192)) begin
      limited = 14'h2000;
    end else begin
      limited = rounded[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_on & sum_is_q;
    end
  end

  // I is held while Q is formed, and both leave together. Gates open while
  // in reset: from a random start the reset can be low with no falling
  // edge, and a closed gate would keep its bank's start value.
  logic hold_clk;
  logic out_clk;

  sfb_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (!sum_is_q | !rst_n),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  sfb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (sum_is_q | !rst_n),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  // IQ_SWAP is held with OUT_SHIFT on the I cycle, so both fields of one
  // write take effect on the same sample, and its copy selects the outputs
  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_hold <= 3'd0;
      swap_hold  <= 1'b0;
      i_hold     <= 14'd0;
    end else begin
      shift_hold <= out_shift;
      swap_hold  <= iq_swap;
      i_hold     <= limited;
    end
  end

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= 14'd0;
      out_q <= 14'd0;
    end else begin
      out_i <= swap_hold ? limited : i_hold;
      out_q <= swap_hold ? i_hold : limited;
    end
  end

endmodule
