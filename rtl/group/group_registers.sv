// Configuration bus decode: coefficient writes, NCO_FREQ and STEP per slot
module group_registers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
      coef_write <= 1'b0;
      coef_word  <= '0;
      coef_high  <= '0;
    end else begin
      coef_write <= selected && coef_space && local_addr[0];
      coef_word  <= local_addr[8:1];
      coef_high  <= cfg_data;
    end
  end

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic coef_low_clk;

  sfb_clock_gate u_coef_low_gate (
    .clk     (clk),
    .enable  ((selected && coef_space && !local_addr[0]) || !rst_n),
    .scan_en (scan_en),
    .gclk    (coef_low_clk)
  );

  always_ff @(posedge coef_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_low <= '0;
    end else begin
      coef_low <= cfg_data;
    end
  end

  // Slot registers
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic write;
    logic freq_clk;
    logic step_clk;

    assign write = selected && slot_space && (local_addr[2:1] == 2'(slot));

    sfb_clock_gate u_freq_gate (
      .clk     (clk),
      .enable  ((write && !local_addr[0]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (freq_clk)
    );

    sfb_clock_gate u_step_gate (
      .clk     (clk),
      .enable  ((write && local_addr[0]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (step_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        nco_freq[slot] <= '0;
      end else begin
        nco_freq[slot] <= cfg_data[23:0];
      end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        step[slot] <= '0;
      end else begin
        step[slot] <= cfg_data[23:0];
      end
    end
  end

endmodule
