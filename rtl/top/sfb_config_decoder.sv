// Configuration decoder. It takes one word a cycle from the configuration
// FIFO and executes it: top registers are written at once, a PLAN_HIGH write
// appends a plan entry, and group space and broadcast words go out on the
// configuration bus. The bus carries at most one write a cycle and only in
// slot cycles 4 to 7. A bus word waits while the predictor sends an update,
// so a host write to the groups that follows a predictor register write
// reaches the groups after the whole update.
module sfb_config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [47:0] fifo_word,
  output logic        fifo_pop,
  input  logic        bus_window,
  output logic [2:0]  out_shift,
  output logic        iq_swap,
  output logic        plan_append,
  output logic [47:0] plan_entry,
  input  logic        plan_ready,
  output logic        set_range,
  output logic        set_rf,
  output logic        set_nominal,
  output logic [3:0]  set_index,
  output logic [23:0] set_value,
  input  logic        update_active,
  input  logic        update_request,
  input  logic [11:0] update_addr,
  input  logic [31:0] update_data,
  output logic        update_grant,
  output logic        cfg_valid,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_data
);

  logic [15:0] address;
  logic [31:0] data;
  logic        is_out_shift;
  logic        is_range;
  logic        is_plan_low;
  logic        is_plan_high;
  logic        is_rf;
  logic        is_nominal;
  logic        is_group;
  logic        is_broadcast;
  logic        bus_free;
  logic        bus_write;
  logic        executable;
  logic [1:0]  broadcast_group;
  logic [31:0] plan_low;
  logic        plan_low_clk;

  assign address = fifo_word[47:32];
  assign data    = fifo_word[31:0];

  // Address decode
  assign is_out_shift = (address == 16'h0001);
  assign is_range     = (address == 16'h0002);
  assign is_plan_low  = (address == 16'h0010);
  assign is_plan_high = (address == 16'h0011);
  assign is_rf        = (address[15:4] == 12'h002);
  assign is_nominal   = (address[15:4] == 12'h003);
  assign is_group     = (address[15:12] == 4'h1);
  assign is_broadcast = (address[15:10] == 6'b001000);

  // Issue
  assign update_grant = update_request & bus_window;
  assign bus_free     = bus_window & ~update_active;
  assign bus_write    = fifo_valid & (is_group | is_broadcast) & bus_free;
  assign executable   = is_plan_high ? plan_ready :
                        is_group     ? bus_free :
                        is_broadcast ? (bus_free & (broadcast_group == 2'd3)) :
                                       1'b1;
  assign fifo_pop     = fifo_valid & executable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_group <= 2'd0;
    end else if (bus_write & is_broadcast) begin
      broadcast_group <= broadcast_group + 2'd1;
    end
  end

  // Top registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_shift <= 3'd6;
    end else if (fifo_pop & is_out_shift) begin
      out_shift <= data[2:0];
    end
  end

  // IQ_SWAP, bit 3 of the OUT_SHIFT register's word: written with it, and
  // reset by the core reset alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_swap <= 1'b0;
    end else if (fifo_pop & is_out_shift) begin
      iq_swap <= data[3];
    end
  end

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  sfb_clock_gate u_plan_low_gate (
    .clk     (clk),
    .enable  ((fifo_pop & is_plan_low) | !rst_n),
    .scan_en (scan_en),
    .gclk    (plan_low_clk)
  );

  always_ff @(posedge plan_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_low <= 32'd0;
    end else begin
      plan_low <= data;
    end
  end

  assign plan_append = fifo_pop & is_plan_high;
  assign plan_entry  = {data[15:0], plan_low};

  // Predictor registers
  assign set_range   = fifo_pop & is_range;
  assign set_rf      = fifo_pop & is_rf;
  assign set_nominal = fifo_pop & is_nominal;
  assign set_index   = address[3:0];
  assign set_value   = data[23:0];

  // Configuration bus. Address and data load only with a write, so the
  // shared bus stays still between writes.
  logic bus_clk;

  sfb_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  ((update_grant | bus_write) | !rst_n),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= update_grant | bus_write;
    end
  end

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= 12'd0;
      cfg_data <= 32'd0;
    end else begin
      cfg_addr <= update_grant ? update_addr :
                  is_broadcast ? {broadcast_group, address[9:0]} :
                                 address[11:0];
      cfg_data <= update_grant ? update_data : data;
    end
  end

endmodule
