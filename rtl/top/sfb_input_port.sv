// West input register and in_ready. An accepted beat waits in a one-beat
// register until it can move on. in_ready is a register, so it is computed
// one cycle ahead from the beat that the register will hold next and from
// the space its target will have. While the configuration FIFO's write side
// is not running, held beats are passed on with their writes suppressed and
// in_ready stays low.
module sfb_input_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_type,
  input  logic [3:0]  in_tag,
  input  logic [31:0] in_data,
  output logic        in_ready,
  input  logic        port_run,
  input  logic [15:0] symbol_space,
  input  logic        config_space,
  output logic        beat_move,
  output logic        beat_write,
  output logic        beat_type,
  output logic [3:0]  beat_tag,
  output logic [31:0] beat_data
);

  logic held;
  logic go;
  logic accept;
  logic held_next;
  logic type_next;
  logic [3:0] tag_next;
  logic space_next;
  logic go_next;
  logic load_clk;

  assign accept     = in_valid & in_ready;
  assign beat_move  = held & (go | ~port_run);
  assign beat_write = port_run;

  // Input register
  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  sfb_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (accept | !rst_n),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_type <= 1'b0;
      beat_tag  <= 4'd0;
      beat_data <= 32'd0;
    end else begin
      beat_type <= in_type;
      beat_tag  <= in_tag;
      beat_data <= in_data;
    end
  end

  // Next cycle's beat and its space
  assign held_next  = accept | (held & ~beat_move);
  assign type_next  = accept ? in_type : beat_type;
  assign tag_next   = accept ? in_tag : beat_tag;
  assign space_next = type_next ? config_space : symbol_space[tag_next];
  assign go_next    = held_next & space_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held     <= 1'b0;
      go       <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      held     <= held_next;
      go       <= go_next;
      in_ready <= port_run & (~held_next | go_next);
    end
  end

endmodule
