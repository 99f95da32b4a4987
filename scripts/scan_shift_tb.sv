// Scan shift through every chain of a level's netlist: the carrier group,
// or with SCAN_TOP defined the top with its four groups
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;

  int flops;
  int lengths[CHAINS];
  int longest;
  int cycles;

  logic clock = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  // The muxes at the clock pins pass scan_clk to every tree
  logic clk_core = 1'b0;
  logic clk_mod = 1'b0;
  logic clk_ncr = 1'b0;
  logic scan_clk;
  logic rst_core_n = 1'b1;
  logic rst_mod_n = 1'b1;
  logic rst_ncr_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_type = 1'b0;
  logic [3:0] in_tag = '0;
  logic [31:0] in_data = '0;
  wire  in_ready;
  wire  out_valid;
  wire  [13:0] out_i;
  wire  [13:0] out_q;

  assign scan_clk = clock;

  sfb_top dut (.*);
`else
  // One scan clock on both clock pins, as the top's muxes give it in shift
  logic clk_core;
  logic clk_mod;
  logic rst_core_n = 1'b1;
  logic rst_mod_n = 1'b1;
  logic [1:0] group_id = '0;
  logic wr_valid = 1'b0;
  logic [1:0] wr_slot = '0;
  logic [31:0] wr_data = '0;
  wire  [3:0] wr_full;
  logic cfg_valid = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_data = '0;
  logic start_valid = 1'b0;
  logic [1:0] start_op = '0;
  logic [1:0] start_slot = '0;
  logic [11:0] start_length = '0;
  logic [7:0] start_gain = '0;
  logic [4:0] start_delay = '0;
  wire  [3:0] busy;
  logic frame_sync = 1'b0;
  wire  sub_valid;
  wire  [15:0] sub_i;
  wire  [15:0] sub_q;

  assign clk_core = clock;
  assign clk_mod = clock;

  carrier_group dut (.*);
`endif

  always #(HALF_PERIOD) clock = ~clock;

  logic [CHAINS-1:0] sent[$];
  logic [CHAINS-1:0] seen[$];

  // Each chain shifts its own random bits. Bit j goes in while the clock is
  // low before rising edge j + 1, and the output is read at the end of that
  // low phase, while a closing lockup latch is open.
  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $fatal(1, "scan_shift_tb: give the netlist's scan flop count as +flops=N");
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k])) begin
        $fatal(1, "scan_shift_tb: give the length of chain %0d as +length%0d=N", k, k);
      end
      longest = lengths[k] > longest ? lengths[k] : longest;
    end
    cycles = 2 * longest + 256;
    repeat (cycles) begin
      scan_in = CHAINS'($urandom);
      sent.push_back(scan_in);
      #(HALF_PERIOD - 1.0);
      seen.push_back(scan_out);
      #(HALF_PERIOD + 1.0);
    end
    check_lengths();
    $finish;
  end

  // A chain's length is the one lag at which every bit after the first two
  // chain lengths comes out as it went in. It must be the length that the
  // stitch reported, and the lengths must add up to all scan flops.
  task automatic check_lengths();
    int total = 0;
    int failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int found[$];
      for (int lag = 1; lag <= 2 * longest; lag++) begin
        bit same = 1'b1;
        for (int cycle = 2 * longest; cycle < cycles && same; cycle++) begin
          same = seen[cycle][k] === sent[cycle - lag][k];
        end
        if (same) begin
          found.push_back(lag);
        end
      end
      if (found.size() != 1) begin
        $error("scan chain %0d: %0d lags match, not one", k, found.size());
        failures++;
        continue;
      end
      $display("scan chain %0d: %0d shifts", k, found[0]);
      if (found[0] != lengths[k]) begin
        $error("scan chain %0d: %0d shifts, not %0d", k, found[0], lengths[k]);
        failures++;
      end
      total += found[0];
    end
    if (failures == 0 && total != flops) begin
      $error("scan: the chains hold %0d flops, the netlists %0d", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAINS, total);
    end
  endtask

endmodule
