// Half-channel rotation V[n] = U[n] e^(j pi n / 4) and the sub-band output
// registers. Odd samples take the 45 degree step through one constant
// multiplier, used for U_i - U_q in slot cycle 1 and U_i + U_q in cycle 2.
module sub_band_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [4:0]         frame_cycle,
  input  logic               frame_parity,
  input  logic               running,
  input  logic signed [15:0] band_i,
  input  logic signed [15:0] band_q,
  input  logic signed [16:0] band_difference,
  input  logic signed [16:0] band_sum,
  output logic               sub_valid,
  output logic signed [15:0] sub_i,
  output logic signed [15:0] sub_q
);

  localparam logic signed [15:0] HALF_SQRT2 = 16'sd23170;

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [2:0]         slot_cycle;
  logic               odd;
  logic [1:0]         turns;
  logic signed [16:0] factor;
  logic signed [32:0] scaled;
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;
  logic signed [15:0] part_i;
  logic signed [15:0] part_q;
  logic signed [16:0] out_i;
  logic signed [16:0] out_q;

  // In slot cycle 3 the output belongs to sample n = 4 q + r of the previous
  // frame, r = frame_cycle[4:3].
  assign slot_cycle = frame_cycle[2:0];
  assign odd        = frame_cycle[3];
  assign turns      = {!frame_parity, frame_cycle[4]};
  assign factor     = (slot_cycle == 3'd1) ? band_difference : band_sum;

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic rotated_clk;
  logic output_clk;

  sfb_clock_gate u_rotated_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd2 || !rst_n),
    .scan_en (scan_en),
    .gclk    (rotated_clk)
  );

  sfb_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd3 || !rst_n),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else begin
      scaled <= factor * HALF_SQRT2 + 33'sd16384;
    end
  end

  always_ff @(posedge rotated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
    end else begin
      rotated_i <= saturate16(18'(scaled >>> 15));
    end
  end

  assign rotated_q = saturate16(18'(scaled >>> 15));
  assign part_i    = odd ? rotated_i : band_i;
  assign part_q    = odd ? rotated_q : band_q;

  // W(turns): (i, q), (-q, i), (-i, -q), (q, -i)
  always_comb begin
    case (turns)
      2'd0: begin
        out_i = 17'(part_i);
        out_q = 17'(part_q);
      end
      2'd1: begin
        out_i = -17'(part_q);
        out_q = 17'(part_i);
      end
      2'd2: begin
        out_i = -17'(part_i);
        out_q = -17'(part_q);
      end
      default: begin
        out_i = 17'(part_q);
        out_q = -17'(part_i);
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_valid <= 1'b0;
    end else begin
      sub_valid <= running && (slot_cycle == 3'd3);
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sub_i <= '0;
      sub_q <= '0;
    end else begin
      sub_i <= saturate16(18'(out_i));
      sub_q <= saturate16(18'(out_q));
    end
  end

endmodule
