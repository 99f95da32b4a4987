// Two-stage synchronizer, one bit, cleared by the destination reset
module sfb_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage1_n;
  logic q_n;

  sg13g2_dfrbp_1 u_stage1 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (d),
    .Q       (stage1),
    .Q_N     (stage1_n)
  );

  sg13g2_dfrbp_1 u_stage2 (
    .CLK     (clk),
    .RESET_B (rst_n),
    .D       (stage1),
    .Q       (q),
    .Q_N     (q_n)
  );

endmodule
