// Frame cycle counter of a group, aligned by the registered frame_sync
module group_frame_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_sync,
  output logic [4:0] frame_cycle,
  output logic       frame_parity,
  output logic       running
);

  logic aligned;

  // The registered frame_sync is high in frame cycle 1, so the count
  // continues at 2. The first pulse marks frame 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle  <= '0;
      frame_parity <= 1'b0;
      aligned      <= 1'b0;
      running      <= 1'b0;
    end else begin
      if (frame_sync) begin
        frame_cycle <= 5'd2;
      end else begin
        frame_cycle <= frame_cycle + 5'd1;
      end

      if (frame_sync && !aligned) begin
        frame_parity <= 1'b0;
      end else if (frame_cycle == 5'd31) begin
        frame_parity <= ~frame_parity;
      end

      if (frame_sync) begin
        aligned <= 1'b1;
      end

      if (aligned && !frame_sync && frame_cycle == 5'd31) begin
        running <= 1'b1;
      end
    end
  end

endmodule
