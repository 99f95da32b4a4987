// Two-stage synchronizer for a Gray-coded bus
module sfb_sync_bus #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    sfb_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (d[bit_index]),
      .q     (q[bit_index])
    );
  end

endmodule
