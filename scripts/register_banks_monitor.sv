// Counting monitors of scripts/register_banks.py, bound into the RTL by the
// bind file that the script writes. Not part of the design.

// A bank with a load condition: clock edges, edges at which the condition
// held (its value before the edge), and changes of the bank's value at an
// edge whose condition did not hold. A change away from a clock edge (an asynchronous reset) or from an
// unknown value is not counted.
// A gated bank also has its gated clocks bound: clock edges at which the
// condition held and one of them rose, and edges of a gated clock without
// the condition (the reset holds the gates open).
module register_bank_monitor #(
  parameter string BANK  = "",
  parameter int    WIDTH = 1,
  parameter int    GATES = 0
) (
  input logic                                 clk,
  input logic                                 load,
  input logic [WIDTH-1:0]                     value,
  input logic [(GATES > 0 ? GATES : 1)-1:0]   gated
);

  longint unsigned cycles      = 0;
  longint unsigned loads       = 0;
  longint unsigned unexplained = 0;
  longint unsigned covered     = 0;
  longint unsigned opened      = 0;
  realtime         edge_time   = -1.0;
  realtime         cover_time  = -1.0;
  logic            edge_load   = 1'b0;
  logic [WIDTH-1:0] last;

  always @(posedge clk) begin
    cycles++;
    edge_time = $realtime;
    edge_load = ($sampled(load) === 1'b1);
    if (edge_load) loads++;
  end

  // The gated clock rises a few deltas after its clock, in the same time step
  for (genvar index = 0; index < GATES; index++) begin : g_gated
    always @(posedge gated[index]) begin
      if ($realtime == edge_time && edge_load) begin
        if (cover_time != edge_time) covered++;
        cover_time = edge_time;
      end else begin
        opened++;
      end
    end
  end

  always @(value) begin
    if (!$isunknown(last) && $realtime == edge_time && !edge_load) unexplained++;
    last = value;
  end

  initial last = 'x;

  final $display("BANK %m %0d %0d %0d %0d %0d %0d", loads, cycles, unexplained, GATES, covered, opened);

endmodule

// A clock gate: edges of its clock and of its gated clock.
module register_gate_monitor (
  input logic clk,
  input logic gclk
);

  longint unsigned cycles = 0;
  longint unsigned loads  = 0;

  always @(posedge clk) cycles++;
  always @(posedge gclk) loads++;

  final $display("GATE %m %0d %0d", loads, cycles);

endmodule
