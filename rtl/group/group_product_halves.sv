// Registered halves of a signed product: data x coef[7:0] and data x coef[15:8].
// The product is (high <<< 8) + low, which the next stage adds with its sums.
module group_product_halves #(
  parameter int DATA_BITS = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic signed [DATA_BITS-1:0]   data,
  input  logic signed [15:0]            coef,
  output logic signed [DATA_BITS+7:0]   low,
  output logic signed [DATA_BITS+7:0]   high
);

  logic signed [8:0] coef_low;
  logic signed [7:0] coef_high;

  assign coef_low  = {1'b0, coef[7:0]};
  assign coef_high = coef[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low  <= '0;
      high <= '0;
    end else begin
      low  <= data * coef_low;
      high <= data * coef_high;
    end
  end

endmodule
