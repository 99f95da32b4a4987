// Reset synchronizer: asynchronous assertion, release after two edges.
// test_mode passes the raw pin so that scan controls every reset.
module sfb_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  sfb_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_raw),
    .d     (1'b1),
    .q     (released)
  );

  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (rst_n_raw),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
