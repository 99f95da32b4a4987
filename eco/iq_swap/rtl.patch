Release 2.1 (ECO iq_swap), RTL: the IQ_SWAP bit in the configuration decoder
beside OUT_SHIFT, its copy in the output stage's hold bank, and the output
selects. make applies it with patch -p1 to copies under build/iq_swap; the
released RTL stays as it is.

--- a/rtl/top/sfb_config_decoder.sv
+++ b/rtl/top/sfb_config_decoder.sv
@@ -14,6 +14,7 @@
   output logic        fifo_pop,
   input  logic        bus_window,
   output logic [2:0]  out_shift,
+  output logic        iq_swap,
   output logic        plan_append,
   output logic [47:0] plan_entry,
   input  logic        plan_ready,
@@ -89,6 +90,16 @@
     end
   end
 
+  // IQ_SWAP, bit 3 of the OUT_SHIFT register's word: written with it, and
+  // reset by the core reset alone
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      iq_swap <= 1'b0;
+    end else if (fifo_pop & is_out_shift) begin
+      iq_swap <= data[3];
+    end
+  end
+
   // Gates open while in reset: from a random start the reset can be low
   // with no falling edge, and a closed gate would keep its bank's start value.
   sfb_clock_gate u_plan_low_gate (
--- a/rtl/top/sfb_output_stage.sv
+++ b/rtl/top/sfb_output_stage.sv
@@ -1,6 +1,7 @@
 // Output stage: OUT_SHIFT scaling with rounding and saturation to 14 bits.
 // The second stage delivers I and then Q of each composite sample, and both
-// leave together with out_valid.
+// leave together with out_valid. With IQ_SWAP set, I leaves on out_q and Q
+// on out_i, which mirrors the composite's spectrum about DC.
 module sfb_output_stage #(
   parameter int SUM_WIDTH = 37
 ) (
@@ -10,6 +11,7 @@
   input  logic signed [SUM_WIDTH-1:0] sum,
   input  logic                        sum_is_q,
   input  logic [2:0]                  out_shift,
+  input  logic                        iq_swap,
   input  logic                        output_on,
   output logic                        out_valid,
   output logic [13:0]                 out_i,
@@ -20,6 +22,7 @@
   localparam int WIDTH = SUM_WIDTH - SHIFT_MIN + 1;
 
   logic [2:0]              shift_hold;
+  logic                    swap_hold;
   logic [2:0]              shift;
   logic signed [WIDTH-1:0] scaled;
   logic signed [WIDTH-1:0] rounded;
@@ -69,12 +72,16 @@
     .gclk    (out_clk)
   );
 
+  // IQ_SWAP is held with OUT_SHIFT on the I cycle, so both fields of one
+  // write take effect on the same sample, and its copy selects the outputs
   always_ff @(posedge hold_clk or negedge rst_n) begin
     if (!rst_n) begin
       shift_hold <= 3'd0;
+      swap_hold  <= 1'b0;
       i_hold     <= 14'd0;
     end else begin
       shift_hold <= out_shift;
+      swap_hold  <= iq_swap;
       i_hold     <= limited;
     end
   end
@@ -84,8 +91,8 @@
       out_i <= 14'd0;
       out_q <= 14'd0;
     end else begin
-      out_i <= i_hold;
-      out_q <= limited;
+      out_i <= swap_hold ? limited : i_hold;
+      out_q <= swap_hold ? i_hold : limited;
     end
   end
 
--- a/rtl/top/sfb_top.sv
+++ b/rtl/top/sfb_top.sv
@@ -147,6 +147,7 @@
 
   // Configuration decoder and predictor
   logic [2:0]  out_shift;
+  logic        iq_swap;
   logic        plan_append;
   logic [47:0] plan_entry;
   logic        plan_ready;
@@ -173,6 +174,7 @@
     .fifo_pop       (fifo_pop),
     .bus_window     (bus_window),
     .out_shift      (out_shift),
+    .iq_swap        (iq_swap),
     .plan_append    (plan_append),
     .plan_entry     (plan_entry),
     .plan_ready     (plan_ready),
@@ -429,6 +431,7 @@
     .sum       (sum),
     .sum_is_q  (sum_is_q),
     .out_shift (out_shift),
+    .iq_swap   (iq_swap),
     .output_on (output_on),
     .out_valid (out_valid),
     .out_i     (out_i),
