// Clear handshake of an asynchronous FIFO between a write and a read domain.
// Each side walks stop, clear and run, and publishes its state as two flag
// registers (stopped, cleared) that the other side takes through
// synchronizers. A side enters stop on its own reset or when it sees the
// other side in stop, clears its pointers while in clear, and runs again once
// the other side has been seen cleared, so either reset empties the FIFO.
module sfb_fifo_clear (
  input  logic wr_clk,
  input  logic wr_rst_n,
  input  logic rd_clk,
  input  logic rd_rst_n,
  output logic wr_run,
  output logic wr_clear,
  output logic rd_run,
  output logic rd_clear
);

  typedef enum logic [1:0] {
    STOP  = 2'd0,
    CLEAR = 2'd1,
    RUN   = 2'd2
  } state_t;

  // Write side
  state_t     wr_state;
  logic [1:0] wr_age;
  logic       wr_stopped;
  logic       wr_cleared;
  logic       wr_sees_stopped;
  logic       wr_sees_cleared;
  logic       wr_saw_cleared;
  logic       rd_stopped;
  logic       rd_cleared;

  sfb_sync u_wr_sync_stopped (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_stopped),
    .q     (wr_sees_stopped)
  );

  sfb_sync u_wr_sync_cleared (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_cleared),
    .q     (wr_sees_cleared)
  );

  // The run state of the other side also shows cleared, and its flags change
  // together on the way to stop. A sample taken in between reads as clear, so
  // cleared must be seen in two cycles in a row before we leave clear.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_state       <= STOP;
      wr_age         <= 2'd0;
      wr_stopped     <= 1'b1;
      wr_cleared     <= 1'b0;
      wr_saw_cleared <= 1'b0;
    end else begin
      wr_saw_cleared <= wr_sees_cleared;
      case (wr_state)
        STOP: begin
          if (wr_sees_stopped) begin
            wr_state <= CLEAR;
            wr_age   <= 2'd0;
          end
        end
        CLEAR: begin
          if (wr_age != 2'd2) begin
            wr_age <= wr_age + 2'd1;
          end
          if (wr_age == 2'd1) begin
            wr_cleared <= 1'b1;
          end
          if (wr_cleared && wr_sees_cleared && wr_saw_cleared) begin
            wr_state   <= RUN;
            wr_stopped <= 1'b0;
          end
        end
        default: begin
          if (wr_sees_stopped && !wr_sees_cleared) begin
            wr_state   <= STOP;
            wr_stopped <= 1'b1;
            wr_cleared <= 1'b0;
          end
        end
      endcase
    end
  end

  assign wr_run   = (wr_state == RUN) && !wr_sees_stopped;
  assign wr_clear = (wr_state == CLEAR);

  // Read side
  state_t     rd_state;
  logic [1:0] rd_age;
  logic       rd_sees_stopped;
  logic       rd_sees_cleared;
  logic       rd_saw_cleared;

  sfb_sync u_rd_sync_stopped (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_stopped),
    .q     (rd_sees_stopped)
  );

  sfb_sync u_rd_sync_cleared (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_cleared),
    .q     (rd_sees_cleared)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_state       <= STOP;
      rd_age         <= 2'd0;
      rd_stopped     <= 1'b1;
      rd_cleared     <= 1'b0;
      rd_saw_cleared <= 1'b0;
    end else begin
      rd_saw_cleared <= rd_sees_cleared;
      case (rd_state)
        STOP: begin
          if (rd_sees_stopped) begin
            rd_state <= CLEAR;
            rd_age   <= 2'd0;
          end
        end
        CLEAR: begin
          if (rd_age != 2'd2) begin
            rd_age <= rd_age + 2'd1;
          end
          if (rd_age == 2'd1) begin
            rd_cleared <= 1'b1;
          end
          if (rd_cleared && rd_sees_cleared && rd_saw_cleared) begin
            rd_state   <= RUN;
            rd_stopped <= 1'b0;
          end
        end
        default: begin
          if (rd_sees_stopped && !rd_sees_cleared) begin
            rd_state   <= STOP;
            rd_stopped <= 1'b1;
            rd_cleared <= 1'b0;
          end
        end
      endcase
    end
  end

  assign rd_run   = (rd_state == RUN) && !rd_sees_stopped;
  assign rd_clear = (rd_state == CLEAR);

  // Protocol invariants
  a_wr_flags : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    (wr_stopped || wr_cleared) && (wr_state != 2'd3));
  a_rd_flags : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    (rd_stopped || rd_cleared) && (rd_state != 2'd3));
  a_wr_run_flags : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    (wr_state == RUN) == !wr_stopped);
  a_rd_run_flags : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    (rd_state == RUN) == !rd_stopped);
  a_wr_clear_alone : assert property (@(posedge wr_clk) disable iff (!wr_rst_n || !rd_rst_n)
    wr_clear |-> !rd_run);
  a_rd_clear_alone : assert property (@(posedge rd_clk) disable iff (!wr_rst_n || !rd_rst_n)
    rd_clear |-> !wr_run);
  a_wr_cleared_late : assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    $rose(wr_cleared) |-> (wr_state == CLEAR) && $past(wr_clear, 2));
  a_rd_cleared_late : assert property (@(posedge rd_clk) disable iff (!rd_rst_n)
    $rose(rd_cleared) |-> (rd_state == CLEAR) && $past(rd_clear, 2));

endmodule
