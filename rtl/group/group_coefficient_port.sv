// Coefficient memory of the resampler. Each slot reads the four words of
// phases p and p + 1 (macro accesses in slot cycles 3 to 6) and loops them
// through a four-word chain, so that every word is presented twice: in the
// in-phase pass and four cycles later in the quadrature pass. Configuration
// writes take the other four cycles of the slot. The macro output goes
// straight into a register, since its access time is most of the cycle.
module group_coefficient_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  slot_cycle,
  input  logic [6:0]  phase,
  input  logic        coef_write,
  input  logic [7:0]  coef_word,
  input  logic [31:0] coef_high,
  input  logic [31:0] coef_low,
  output logic [63:0] coef
);

  logic [6:0]  next_phase;
  logic        wrap;
  logic        read_cycle;
  logic [7:0]  read_addr;
  logic        mem_enable;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic [63:0] fetched;
  logic [15:0] carried_tap;
  logic [63:0] word;
  logic [2:0][63:0] chain;

  assign next_phase = phase + 7'd1;
  assign wrap       = (phase == 7'd127);

  // Read order (p, 0), (p, 1), (p + 1, 1), (p + 1, 0), so that the tap that
  // phase 128 borrows from word 1 has arrived when word 0 is read.
  always_comb begin
    read_cycle = 1'b1;
    case (slot_cycle)
      3'd2:    read_addr = {phase, 1'b0};
      3'd3:    read_addr = {phase, 1'b1};
      3'd4:    read_addr = {next_phase, 1'b1};
      3'd5:    read_addr = {next_phase, 1'b0};
      default: begin
        read_addr  = coef_word;
        read_cycle = 1'b0;
      end
    endcase
  end

  // The write word joins the holding register only here, one cycle after the
  // high half was decoded, so a COEF_LOW write that follows at once does not
  // leak into it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
      mem_addr   <= '0;
      mem_wdata  <= '0;
    end else begin
      mem_enable <= read_cycle || coef_write;
      mem_write  <= !read_cycle && coef_write;
      mem_addr   <= read_addr;
      mem_wdata  <= {coef_high, coef_low};
    end
  end

  sfb_sram_1p_256x64 u_memory (
    .clk    (clk),
    .enable (mem_enable),
    .write  (mem_write),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata)
  );

  // Phase 128 of tap k is phase 0 of tap k + 1, and tap 8 is 0.
  always_comb begin
    word = fetched;
    if (wrap && slot_cycle == 3'd7) begin
      word = {16'h0000, fetched[63:16]};
    end else if (wrap && slot_cycle == 3'd0) begin
      word = {carried_tap, fetched[63:16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      coef    <= '0;
      chain   <= '0;
    end else begin
      fetched <= mem_rdata;
      if (slot_cycle == 3'd5 || slot_cycle == 3'd6 || slot_cycle == 3'd7 || slot_cycle == 3'd0) begin
        coef <= word;
      end else begin
        coef <= chain[2];
      end
      chain <= {chain[1:0], coef};
    end
  end

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic carried_clk;

  sfb_clock_gate u_carried_gate (
    .clk     (clk),
    .enable  (slot_cycle == 3'd7 || !rst_n),
    .scan_en (scan_en),
    .gclk    (carried_clk)
  );

  always_ff @(posedge carried_clk or negedge rst_n) begin
    if (!rst_n) begin
      carried_tap <= '0;
    end else begin
      carried_tap <= fetched[15:0];
    end
  end

  // Configuration writes land in slot cycles 6, 7, 0 and 1.
  a_write_outside_reads : assert property (@(posedge clk) disable iff (!rst_n)
    coef_write |-> !read_cycle);

endmodule
