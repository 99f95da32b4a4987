// Core side of the time crossing. The Gray count and the valid flag pass
// two-stage synchronizers, and a third register decodes the count and keeps
// it only when it equals the last accepted time or the last plus one, so a
// torn sample never moves the time. The first sample after valid rises is
// taken as it is.
module sfb_time_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_async,
  input  logic [23:0] gray_async,
  output logic        ack,
  output logic        time_valid,
  output logic [23:0] time_now
);

  logic [23:0] gray_seen;
  logic [23:0] sample;

  sfb_sync u_sync_valid (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (valid_async),
    .q     (ack)
  );

  sfb_sync_bus #(
    .WIDTH (24)
  ) u_sync_gray (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gray_async),
    .q     (gray_seen)
  );

  // Gray to binary, one reduction per bit to keep the depth low
  for (genvar i = 0; i < 24; i++) begin : g_bit
    assign sample[i] = ^gray_seen[23:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid <= 1'b0;
      time_now   <= 24'd0;
    end else begin
      time_valid <= ack;
      if (ack & (!time_valid | (sample == time_now) | (sample == time_now + 24'd1))) begin
        time_now <= sample;
      end
    end
  end

endmodule
