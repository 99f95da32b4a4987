// Packet parser. Symbol beats go to the write port of the group that the tag
// selects, and data beats of a configuration packet go into the
// configuration FIFO as (address, data) words. A header beat only loads the
// address and count. The space flags tell the input port whether the beat
// it holds next can move, and a data beat needs room in the FIFO after this
// cycle's write.
module sfb_packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_move,
  input  logic        beat_write,
  input  logic        beat_type,
  input  logic [3:0]  beat_tag,
  input  logic [31:0] beat_data,
  output logic [15:0] symbol_space,
  output logic        config_space,
  input  logic [15:0] wr_full,
  output logic [3:0]  wr_valid,
  output logic [7:0]  wr_slot,
  output logic [127:0] wr_data,
  output logic        fifo_write,
  output logic [47:0] fifo_word,
  input  logic        fifo_room
);

  logic        in_packet;
  logic [7:0]  remaining;
  logic [15:0] address;
  logic        header;
  logic        data_beat;
  logic        in_packet_next;
  logic [15:0] full_seen;

  assign header     = beat_type & ~in_packet;
  assign data_beat  = beat_type & in_packet;
  assign fifo_write = beat_move & data_beat & beat_write;
  assign fifo_word  = {address, beat_data};

  // Packet state, loaded by configuration beats only. Gates open while in
  // reset: from a random start the reset can be low with no falling edge,
  // and a closed gate would keep its bank's start value.
  logic packet_clk;

  sfb_clock_gate u_packet_gate (
    .clk     (clk),
    .enable  ((beat_move & beat_type) | !rst_n),
    .scan_en (scan_en),
    .gclk    (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      remaining <= 8'd0;
      address   <= 16'd0;
    end else if (header) begin
      in_packet <= 1'b1;
      remaining <= beat_data[23:16];
      address   <= beat_data[15:0];
    end else begin
      in_packet <= (remaining != 8'd0);
      remaining <= remaining - 8'd1;
      address   <= address + 16'd1;
    end
  end

  // Space for the next cycle's beat
  assign in_packet_next = beat_move ? (header | (data_beat & (remaining != 8'd0)) | (~beat_type & in_packet))
                                    : in_packet;
  assign config_space   = ~in_packet_next | fifo_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_seen <= 16'hffff;
    end else begin
      full_seen <= wr_full;
    end
  end

  assign symbol_space = ~full_seen;

  // Group write ports
  for (genvar g = 0; g < 4; g++) begin : g_port
    logic        write;
    logic        write_clk;
    logic [1:0]  slot;
    logic [31:0] data;

    assign write = beat_move & ~beat_type & beat_write & (beat_tag[3:2] == 2'(g));

    // Gates open while in reset: from a random start the reset can be low
    // with no falling edge, and a closed gate would keep its bank's start value.
    sfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (write | !rst_n),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_valid[g] <= 1'b0;
      end else begin
        wr_valid[g] <= write;
      end
    end

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= 2'd0;
        data <= 32'd0;
      end else begin
        slot <= beat_tag[1:0];
        data <= beat_data;
      end
    end

    assign wr_slot[2*g +: 2]   = slot;
    assign wr_data[32*g +: 32] = data;
  end

endmodule
