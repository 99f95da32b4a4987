// Test clock mux at a clock pin: select = 1 passes scan_clk
module sfb_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,
  output logic clk
);

  sg13g2_mux2_2 u_cell (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (select),
    .X  (clk)
  );

endmodule
