// Write side of the symbol buffer: per-carrier pointers and full flags
module group_write_port (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            clear,
  input  logic            wr_valid,
  input  logic [1:0]      wr_slot,
  input  logic [31:0]     wr_data,
  input  logic [3:0][6:0] read_gray,
  output logic [3:0][6:0] write_gray,
  output logic            mem_write,
  output logic [7:0]      mem_addr,
  output logic [31:0]     mem_data,
  output logic [3:0]      full
);

  localparam logic [6:0] FULL_LEVEL = 7'd56;

  logic            accept;
  logic [3:0][6:0] pointer;
  logic [3:0][6:0] read_pointer;
  logic [3:0][6:0] level;

  assign accept = wr_valid && run;

  // Pointers are cleared only by the clear handshake.
  always_ff @(posedge clk) begin
    if (clear) begin
      pointer    <= '0;
      write_gray <= '0;
    end else begin
      if (accept) begin
        pointer[wr_slot] <= pointer[wr_slot] + 7'd1;
      end
      // One cycle behind the binary pointer, so the read side sees a word
      // only once the memory has written it.
      for (int slot = 0; slot < 4; slot++) begin
        write_gray[slot] <= pointer[slot] ^ (pointer[slot] >> 1);
      end
    end
  end

  // Memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_write <= 1'b0;
      mem_addr  <= '0;
      mem_data  <= '0;
    end else begin
      mem_write <= accept;
      mem_addr  <= {wr_slot, pointer[wr_slot][5:0]};
      mem_data  <= wr_data;
    end
  end

  // Fill level as the write side counts it
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        read_pointer[slot][bit_index] = ^(read_gray[slot] >> bit_index);
      end
      level[slot] = pointer[slot] - read_pointer[slot];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= 4'hf;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        full[slot] <= !run || (level[slot] >= FULL_LEVEL);
      end
    end
  end

endmodule
