// Four-state check: after each reset, no output of the top is unknown
`timescale 1ns / 1ps

module sfb_xprop_tb;

  logic        clk_core = 1'b0;
  logic        clk_mod = 1'b0;
  logic        clk_ncr = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mod_n = 1'b0;
  logic        rst_ncr_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_type = 1'b0;
  logic [3:0]  in_tag = 4'd0;
  logic [31:0] in_data = 32'd0;
  logic        in_ready;
  logic        out_valid;
  logic [13:0] out_i;
  logic [13:0] out_q;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  sfb_top dut (.*);

  always #3.571 clk_core = ~clk_core;
  always #5.000 clk_mod = ~clk_mod;
  initial begin
    #3.0;
    forever begin
      clk_ncr = 1'b1;
      #18.518;
      clk_ncr = 1'b0;
      #18.519;
    end
  end

  // Checks, armed once every reset has been released for a while
  logic watching = 1'b0;
  int   unknown = 0;
  int   samples = 0;

  always @(posedge clk_core) begin
    if (watching) begin
      samples++;
      if ($isunknown({out_valid, out_i, out_q, scan_out})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("unknown at %0t ns: out_valid %b out_i %b out_q %b scan_out %b", $time, out_valid, out_i, out_q, scan_out);
        end
      end
    end
  end

  always @(posedge clk_mod) begin
    if (watching && $isunknown(in_ready)) begin
      unknown++;
      if (unknown <= 5) begin
        $display("unknown in_ready at %0t ns", $time);
      end
    end
  end

  task automatic settle_and_watch(input int cycles);
    repeat (100) @(posedge clk_core);
    watching = 1'b1;
    repeat (cycles) @(posedge clk_core);
    watching = 1'b0;
  endtask

  initial begin
    #200.0;
    rst_ncr_n = 1'b1;
    #37.0;
    rst_mod_n = 1'b1;
    #23.0;
    rst_core_n = 1'b1;
    settle_and_watch(600);

    // Each reset alone
    rst_core_n = 1'b0;
    #150.0;
    rst_core_n = 1'b1;
    settle_and_watch(300);
    rst_mod_n = 1'b0;
    #150.0;
    rst_mod_n = 1'b1;
    settle_and_watch(300);
    rst_ncr_n = 1'b0;
    #150.0;
    rst_ncr_n = 1'b1;
    settle_and_watch(300);

    $display("%0d samples checked, %0d unknown", samples, unknown);
    if (unknown == 0 && samples > 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
      $error("outputs unknown after reset");
    end
    $finish;
  end

endmodule
