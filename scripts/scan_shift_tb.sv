// Scan shift through every segment of the carrier group's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int SEGMENTS = 8;
  localparam real HALF_PERIOD = 20.0;

  int flops;
  int longest;
  int cycles;

  logic clock = 1'b0;
  logic clk_core;
  logic clk_mod;
  logic rst_core_n = 1'b1;
  logic rst_mod_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [SEGMENTS-1:0] scan_in = '0;
  wire  [SEGMENTS-1:0] scan_out;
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

  // One scan clock on both clock pins, as the top's muxes give it in shift
  assign clk_core = clock;
  assign clk_mod = clock;

  carrier_group dut (.*);

  always #(HALF_PERIOD) clock = ~clock;

  logic [SEGMENTS-1:0] sent[$];
  logic [SEGMENTS-1:0] seen[$];

  // Each segment shifts its own random bits. Bit j goes in while the clock
  // is low before rising edge j + 1, and the output is read at the end of
  // that low phase, while the segment's closing lockup latch is open.
  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < SEGMENTS) begin
      $fatal(1, "scan_shift_tb: give the netlist's scan flop count as +flops=N");
    end
    longest = (flops + SEGMENTS - 1) / SEGMENTS;
    cycles = 2 * longest + 256;
    repeat (cycles) begin
      scan_in = SEGMENTS'($urandom);
      sent.push_back(scan_in);
      #(HALF_PERIOD - 1.0);
      seen.push_back(scan_out);
      #(HALF_PERIOD + 1.0);
    end
    check_lengths();
    $finish;
  end

  // A segment's length is the one lag at which every bit after the first
  // two segment lengths comes out as it went in. It must be the segment's
  // share of the scan flops, and the shares must add up to all of them.
  task automatic check_lengths();
    int total = 0;
    int failures = 0;
    int shortest = flops / SEGMENTS;
    for (int k = 0; k < SEGMENTS; k++) begin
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
        $error("scan segment %0d: %0d lags match, not one", k, found.size());
        failures++;
        continue;
      end
      $display("scan segment %0d: %0d shifts", k, found[0]);
      if (found[0] < shortest || found[0] > longest) begin
        $error("scan segment %0d: %0d shifts, not %0d or %0d", k, found[0], shortest, longest);
        failures++;
      end
      total += found[0];
    end
    if (failures == 0 && total != flops) begin
      $error("scan: the segments hold %0d flops, the netlist %0d", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d segments, %0d flops", SEGMENTS, total);
    end
  endtask

endmodule
