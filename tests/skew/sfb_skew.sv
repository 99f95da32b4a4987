// Crossing skew for the testbench, bound into every kit flip-flop
`timescale 1ns/1ps

package sfb_skew_count;
  int events;
  bit reported;
endpackage

// With +skew, the first stage of each FIFO pointer and clear-flag
// synchronizer takes a changed input one clock edge late, at random for each
// bit, as a metastable first stage may resolve. Its output is held for that
// cycle, so the second stage takes the new value one edge later. Reset and
// time synchronizers keep zero skew, because the case timing counts on them;
// +skew_all delays those too, which the bench must then fail.
module sfb_skew (
  input logic CLK,
  input logic D,
  input logic Q,
  input logic RESET_B
);

  logic held;

  function automatic bit has(string path, string part);
    for (int position = 0; position + part.len() <= path.len(); position++)
      if (path.substr(position, position + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic bit crossing_stage(string path);
    return has(path, "u_stage1")
        && (has(path, "u_clear.") || has(path, "_ptr.g_b") || has(path, "gray_sync"));
  endfunction

  final begin
    if (!sfb_skew_count::reported && ($test$plusargs("skew") || $test$plusargs("skew_all"))) begin
      sfb_skew_count::reported = 1;
      $display("SKEW %0d late first-stage captures", sfb_skew_count::events);
    end
  end

  initial begin
    if (($test$plusargs("skew") && crossing_stage($sformatf("%m")))
        || ($test$plusargs("skew_all") && has($sformatf("%m"), "u_stage1"))) begin
      forever begin
        @(posedge CLK);
        if (RESET_B === 1'b1 && D !== Q && $urandom_range(1) == 1) begin
          held = Q;
          sfb_skew_count::events++;
          #0.001 force sg13g2_dfrbp_1.Q = held;
          @(posedge CLK);
          #0.001 release sg13g2_dfrbp_1.Q;
        end
      end
    end
  end

endmodule

bind sg13g2_dfrbp_1 sfb_skew u_skew (.CLK(CLK), .D(D), .Q(Q), .RESET_B(RESET_B));
