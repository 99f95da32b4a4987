// Configuration bus decode: coefficient writes, NCO_FREQ and STEP per slot
module group_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       group_id,
  input  logic             cfg_valid,
  input  logic [11:0]      cfg_addr,
  input  logic [31:0]      cfg_data,
  output logic [3:0][23:0] nco_freq,
  output logic [3:0][23:0] step,
  output logic             coef_write,
  output logic [7:0]       coef_word,
  output logic [31:0]      coef_high,
  output logic [31:0]      coef_low
);

  logic       selected;
  logic [9:0] local_addr;
  logic       coef_space;
  logic       slot_space;

  assign selected   = cfg_valid && (cfg_addr[11:10] == group_id);
  assign local_addr = cfg_addr[9:0];
  assign coef_space = !local_addr[9];
  assign slot_space = (local_addr[9:3] == 7'b1000000);

  // Coefficient words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_low   <= '0;
      coef_write <= 1'b0;
      coef_word  <= '0;
      coef_high  <= '0;
    end else begin
      coef_write <= selected && coef_space && local_addr[0];
      coef_word  <= local_addr[8:1];
      coef_high  <= cfg_data;
      if (selected && coef_space && !local_addr[0]) begin
        coef_low <= cfg_data;
      end
    end
  end

  // Slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_freq <= '0;
      step     <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (selected && slot_space && local_addr[2:1] == slot[1:0]) begin
          if (local_addr[0]) begin
            step[slot] <= cfg_data[23:0];
          end else begin
            nco_freq[slot] <= cfg_data[23:0];
          end
        end
      end
    end
  end

endmodule
