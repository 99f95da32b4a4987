// NCR time counter. The raw reset clears only the valid flag, so the Gray
// copy never tears while the core side may still take it. After the
// synchronized reset releases, the counter is set to 0 once the core side's
// acknowledgement is seen low, and then counts up with valid high, so the
// first valid count is 1.
module sfb_time_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_raw,
  input  logic        ack,
  output logic        time_valid,
  output logic [23:0] time_gray
);

  logic        ack_seen;
  logic        zeroed;
  logic [23:0] count;
  logic [23:0] count_next;

  // The acknowledgement synchronizer has no reset. A cleared synchronizer
  // would read low just after the reset and let the counter restart while
  // the core side still holds the old time.
  sfb_sync u_sync_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroed <= 1'b0;
    end else if (!ack_seen) begin
      zeroed <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      time_valid <= 1'b0;
    end else begin
      time_valid <= zeroed;
    end
  end

  // Counter and Gray copy. They hold while the core side may still take the
  // old time, and are set to 0 once the acknowledgement is seen low.
  assign count_next = !zeroed ? 24'd0 : count + 24'd1;

  always_ff @(posedge clk) begin
    if (zeroed | !ack_seen) begin
      count     <= count_next;
      time_gray <= count_next ^ (count_next >> 1);
    end
  end

endmodule
