// Configuration FIFO from clk_mod to clk_core: eight words in registers, with
// Gray pointers crossing through two-stage synchronizers. Either reset
// empties it through the clear handshake, which is the only thing that
// clears the pointers. wr_room tells whether a write can be taken in the next
// cycle, counting this cycle's write.
module sfb_config_fifo #(
  parameter int WIDTH = 48
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_word,
  output logic             wr_room,
  output logic             wr_run,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_word,
  output logic             rd_clear
);

  localparam int DEPTH = 8;

  logic             wr_clear;
  logic             rd_run;
  logic [3:0]       wr_ptr;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_seen;
  logic [3:0]       rd_ptr_seen;
  logic [3:0]       used;
  logic             write;
  logic [3:0]       rd_ptr;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_seen;
  logic [WIDTH-1:0] words [DEPTH];

  sfb_fifo_clear u_clear (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .wr_run   (wr_run),
    .wr_clear (wr_clear),
    .rd_run   (rd_run),
    .rd_clear (rd_clear)
  );

  // Write side
  assign write = wr_en & wr_run;

  // The pointers have no reset, so the handshake alone clears them, and
  // their gate opens for the clear as for a write.
  logic wr_ptr_clk;

  sfb_clock_gate u_wr_ptr_gate (
    .clk     (wr_clk),
    .enable  (wr_clear | write),
    .scan_en (scan_en),
    .gclk    (wr_ptr_clk)
  );

  always_ff @(posedge wr_ptr_clk) begin
    if (wr_clear) begin
      wr_ptr  <= 4'd0;
      wr_gray <= 4'd0;
    end else begin
      wr_ptr  <= wr_ptr + 4'd1;
      wr_gray <= (wr_ptr + 4'd1) ^ ((wr_ptr + 4'd1) >> 1);
    end
  end

  sfb_sync_bus #(
    .WIDTH (4)
  ) u_sync_rd_ptr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  assign rd_ptr_seen = {rd_gray_seen[3],
                        ^rd_gray_seen[3:2],
                        ^rd_gray_seen[3:1],
                        ^rd_gray_seen[3:0]};
  assign used        = wr_ptr - rd_ptr_seen;
  assign wr_room     = wr_run & ((used + {3'd0, write}) < 4'(DEPTH));

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    sfb_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (write & (wr_ptr[2:0] == 3'(i))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    // No reset: the read side may still be taking a word when the write
    // side resets, and the pointers say which words are valid.
    always_ff @(posedge word_clk) begin
      word <= wr_word;
    end

    assign words[i] = word;
  end

  // Read side
  sfb_sync_bus #(
    .WIDTH (4)
  ) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

  assign rd_valid = rd_run & (wr_gray_seen != rd_gray);
  assign rd_word  = words[rd_ptr[2:0]];

  logic rd_ptr_clk;

  sfb_clock_gate u_rd_ptr_gate (
    .clk     (rd_clk),
    .enable  (rd_clear | (rd_en & rd_valid)),
    .scan_en (scan_en),
    .gclk    (rd_ptr_clk)
  );

  always_ff @(posedge rd_ptr_clk) begin
    if (rd_clear) begin
      rd_ptr  <= 4'd0;
      rd_gray <= 4'd0;
    end else begin
      rd_ptr  <= rd_ptr + 4'd1;
      rd_gray <= (rd_ptr + 4'd1) ^ ((rd_ptr + 4'd1) >> 1);
    end
  end

endmodule
