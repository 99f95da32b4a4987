// Frame counter of the top. Frame 0 starts 16 cycles after the core reset
// releases, so the counter starts at frame cycle 16 and an epoch count
// marks the startup points. The strobes below are for registers loaded at
// the coming edge: they tell what that edge's new value may do.
module sfb_frame_timer (
  input  logic       clk,
  input  logic       rst_n,
  output logic [4:0] frame_cycle,
  output logic       groups_open,
  output logic       frames_on,
  output logic       bus_window,
  output logic       output_on,
  output logic [3:0] frame_sync
);

  import sfb_timing_pkg::*;

  localparam int OUTPUT_AGE   = FIRST_OUTPUT - 1 - FRAME_START;
  localparam int OUTPUT_EPOCH = OUTPUT_AGE / FRAME_CYCLES + 1;
  localparam int OUTPUT_CYCLE = OUTPUT_AGE % FRAME_CYCLES;

  logic [1:0] epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= 5'(FRAME_START);
      epoch       <= 2'd0;
    end else begin
      frame_cycle <= frame_cycle + 5'd1;
      if ((frame_cycle == 5'd31) && (epoch != 2'(OUTPUT_EPOCH + 1))) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // Startup strobes
  assign groups_open = (epoch != 2'd0) || (frame_cycle >= 5'(FRAME_START + GROUPS_OPEN - 1));
  assign frames_on   = (epoch != 2'd0) || (frame_cycle == 5'd31);
  assign output_on   = (epoch > 2'(OUTPUT_EPOCH)) ||
                       ((epoch == 2'(OUTPUT_EPOCH)) && (frame_cycle >= 5'(OUTPUT_CYCLE)));

  // Configuration bus slot cycles 4 to 7
  assign bus_window = groups_open & (frame_cycle[2:0] >= 3'd3) & (frame_cycle[2:0] <= 3'd6);

  // One pulse, at frame cycle 0 of frame 0, to each group
  for (genvar g = 0; g < 4; g++) begin : g_sync
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        frame_sync[g] <= 1'b0;
      end else begin
        frame_sync[g] <= (epoch == 2'd0) && (frame_cycle == 5'd31);
      end
    end
  end

endmodule
