// Symbol buffer of the four carriers: a two-port memory written on clk_mod
// and read on clk_core, 64 words per carrier, with a 7-bit Gray pointer pair
// per carrier crossing both ways. The read side fetches the head of carrier s
// in frame cycle 8s - 1 so that the sequencer can judge it in its decision
// cycle 8s + 1, and advances the pointer when the sequencer takes or drops it.
// A flush operation marks every symbol that the read side sees at that moment
// as old, and head_old stays high until the carrier has read past them.
module group_buffer (
  input  logic        clk_mod,
  input  logic        mod_rst_n,
  input  logic        wr_valid,
  input  logic [1:0]  wr_slot,
  input  logic [31:0] wr_data,
  output logic [3:0]  wr_full,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [4:0]  frame_cycle,
  input  logic        advance,
  input  logic        flush_mark,
  output logic        run,
  output logic        head_valid,
  output logic        head_old,
  output logic [25:0] head
);

  logic [2:0]      slot_cycle;
  logic [1:0]      slot;
  logic [1:0]      next_slot;
  logic            wr_run;
  logic            wr_clear;
  logic            rd_clear;
  logic [3:0][6:0] write_gray;
  logic [3:0][6:0] write_gray_seen;
  logic [3:0][6:0] read_pointer;
  logic [3:0][6:0] read_gray;
  logic [3:0][6:0] read_gray_seen;
  logic            mem_write;
  logic [7:0]      mem_write_addr;
  logic [31:0]     mem_write_data;
  logic            mem_read;
  logic [7:0]      mem_read_addr;
  // Bits 31:26 of a symbol are stored and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]     mem_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            fetch_valid;
  logic [1:0]      fetch_slot;

  assign slot_cycle = frame_cycle[2:0];
  assign slot       = frame_cycle[4:3];
  assign next_slot  = slot + 2'd1;

  sfb_fifo_clear u_clear (
    .wr_clk   (clk_mod),
    .wr_rst_n (mod_rst_n),
    .rd_clk   (clk_core),
    .rd_rst_n (core_rst_n),
    .wr_run   (wr_run),
    .wr_clear (wr_clear),
    .rd_run   (run),
    .rd_clear (rd_clear)
  );

  // Write side
  group_write_port u_write_port (
    .clk        (clk_mod),
    .rst_n      (mod_rst_n),
    .run        (wr_run),
    .clear      (wr_clear),
    .wr_valid   (wr_valid),
    .wr_slot    (wr_slot),
    .wr_data    (wr_data),
    .read_gray  (read_gray_seen),
    .write_gray (write_gray),
    .mem_write  (mem_write),
    .mem_addr   (mem_write_addr),
    .mem_data   (mem_write_data),
    .full       (wr_full)
  );

  sfb_sync_bus #(
    .WIDTH (28)
  ) u_read_gray_sync (
    .clk   (clk_mod),
    .rst_n (mod_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  sfb_sync_bus #(
    .WIDTH (28)
  ) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  sfb_sram_2p_256x32 u_memory (
    .wr_clk  (clk_mod),
    .wr_en   (mem_write),
    .wr_addr (mem_write_addr),
    .wr_data (mem_write_data),
    .rd_clk  (clk_core),
    .rd_en   (mem_read),
    .rd_addr (mem_read_addr),
    .rd_data (mem_read_data)
  );

  // Read pointers, cleared only by the clear handshake
  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      if (advance && run) begin
        read_pointer[slot] <= read_pointer[slot] + 7'd1;
      end
      for (int carrier = 0; carrier < 4; carrier++) begin
        read_gray[carrier] <= read_pointer[carrier] ^ (read_pointer[carrier] >> 1);
      end
    end
  end

  // Old symbols at a flush, up to the write pointer seen then
  logic [3:0][6:0] flush_end;
  logic [3:0]      old_left;
  logic [3:0][6:0] read_gray_now;
  logic [6:0]      read_next;
  logic [6:0]      read_next_gray;

  assign read_next      = read_pointer[slot] + 7'd1;
  assign read_next_gray = read_next ^ (read_next >> 1);

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_read_gray
    assign read_gray_now[carrier] = read_pointer[carrier] ^ (read_pointer[carrier] >> 1);
  end

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic flush_clk;

  sfb_clock_gate u_flush_gate (
    .clk     (clk_core),
    .enable  ((run && flush_mark) || !core_rst_n),
    .scan_en (scan_en),
    .gclk    (flush_clk)
  );

  always_ff @(posedge flush_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flush_end <= '0;
    end else begin
      flush_end <= write_gray_seen;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      old_left <= '0;
    end else if (!run) begin
      old_left <= '0;
    end else begin
      if (flush_mark) begin
        for (int carrier = 0; carrier < 4; carrier++) begin
          old_left[carrier] <= read_gray_now[carrier] != write_gray_seen[carrier];
        end
      end
      if (advance) begin
        if (flush_mark) begin
          old_left[slot] <= read_next_gray != write_gray_seen[slot];
        end else if (read_next_gray == flush_end[slot]) begin
          old_left[slot] <= 1'b0;
        end
      end
    end
  end

  assign head_old = old_left[slot];

  // Head fetch for the next slot's carrier, in slot cycle 6
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_read      <= 1'b0;
      mem_read_addr <= '0;
      fetch_valid   <= 1'b0;
      fetch_slot    <= '0;
      head          <= '0;
    end else begin
      mem_read      <= (slot_cycle == 3'd6);
      mem_read_addr <= {next_slot, read_pointer[next_slot][5:0]};
      if (slot_cycle == 3'd6) begin
        fetch_valid <= run && ((read_pointer[next_slot] ^ (read_pointer[next_slot] >> 1)) !=
                               write_gray_seen[next_slot]);
        fetch_slot  <= next_slot;
      end
      head <= mem_read_data[25:0];
    end
  end

  // Judged in slot cycle 1. A fetch of another slot, left by a frame
  // realignment, counts as empty.
  assign head_valid = fetch_valid && (fetch_slot == slot) && run;

endmodule
