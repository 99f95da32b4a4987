// Test clock muxes at the functional clock pins and one reset synchronizer per domain
module sfb_clock_reset (
  input  logic clk_core_pin,
  input  logic clk_mod_pin,
  input  logic clk_ncr_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_core_n,
  input  logic rst_mod_n,
  input  logic rst_ncr_n,
  output logic clk_core,
  output logic clk_mod,
  output logic clk_ncr,
  output logic core_rst_n,
  output logic mod_rst_n,
  output logic ncr_rst_n
);

  // Clock muxes
  sfb_clock_mux u_mux_core (
    .func_clk (clk_core_pin),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (clk_core)
  );

  sfb_clock_mux u_mux_mod (
    .func_clk (clk_mod_pin),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (clk_mod)
  );

  sfb_clock_mux u_mux_ncr (
    .func_clk (clk_ncr_pin),
    .scan_clk (scan_clk),
    .select   (test_mode),
    .clk      (clk_ncr)
  );

  // Reset synchronizers
  sfb_reset_sync u_sync_core (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sfb_reset_sync u_sync_mod (
    .clk       (clk_mod),
    .rst_n_raw (rst_mod_n),
    .test_mode (test_mode),
    .rst_n     (mod_rst_n)
  );

  sfb_reset_sync u_sync_ncr (
    .clk       (clk_ncr),
    .rst_n_raw (rst_ncr_n),
    .test_mode (test_mode),
    .rst_n     (ncr_rst_n)
  );

endmodule
