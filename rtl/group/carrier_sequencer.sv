// Burst control of the four carriers. Each carrier is idle, active or
// flushing and keeps a count of stale bursts. In its decision cycle (frame
// cycle 8s + 1) a carrier starts a released burst, takes a symbol when its
// time accumulator carries, or drops at most one head symbol by the idle and
// flushing rules. Start operations of the same cycle act first. A flushing
// carrier drops the symbols that the buffer marked old at the flush
// operation before it looks at any flags. A reset operation, which follows
// a modulator reset, flushes every carrier as a flush operation does but
// marks nothing, since the buffer has been emptied.
module carrier_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4:0]      frame_cycle,
  input  logic            start_valid,
  input  logic [1:0]      start_op,
  input  logic [1:0]      start_slot,
  input  logic [11:0]     start_length,
  input  logic [7:0]      start_gain,
  input  logic            buffer_run,
  input  logic            head_valid,
  input  logic            head_old,
  input  logic [25:0]     head,
  input  logic            symbol_due,
  output logic            advance,
  output logic            flush_mark,
  output logic            burst_start,
  output logic            frame_active,
  output logic            frame_clear,
  output logic            frame_shift,
  output logic [23:0]     frame_symbol,
  output logic [3:0][7:0] gain,
  output logic [3:0]      busy
);

  localparam logic [1:0] OP_RELEASE = 2'd0;
  localparam logic [1:0] OP_SKIP    = 2'd1;
  localparam logic [1:0] OP_FLUSH   = 2'd2;
  localparam logic [1:0] OP_RESET   = 2'd3;
  localparam logic [8:0] STALE_MAX  = 9'd511;

  logic [1:0] slot;
  logic       decide;
  logic       release_op;
  logic       skip_op;
  logic       flush_op;
  logic       reset_op;
  logic       run_seen;
  logic       buffer_lost;
  logic       flush_all;
  logic       head_first;
  logic       head_plan_start;

  // Carrier state
  logic [3:0]       active;
  logic [3:0]       flushing;
  logic [3:0]       flush_after;
  logic [3:0]       silent;
  logic [3:0][8:0]  stale;
  logic [3:0][11:0] remaining;
  logic [3:0][2:0]  tail;

  logic [3:0]       active_next;
  logic [3:0]       flushing_next;
  logic [3:0]       flush_after_next;
  logic [3:0]       silent_next;
  logic [3:0][8:0]  stale_next;
  logic [3:0][2:0]  tail_next;
  logic             gain_load;
  logic             remaining_load;
  logic [11:0]      remaining_value;

  logic       take;
  logic       drop;
  logic       start_ok;
  logic       produce;
  logic       clear_line;
  logic       shift_line;

  assign slot            = frame_cycle[4:3];
  assign decide          = (frame_cycle[2:0] == 3'd1);
  assign release_op      = start_valid && (start_op == OP_RELEASE);
  assign skip_op         = start_valid && (start_op == OP_SKIP);
  assign flush_op        = start_valid && (start_op == OP_FLUSH);
  assign reset_op        = start_valid && (start_op == OP_RESET);
  assign head_first      = head[24];
  assign head_plan_start = head[25];

  // A clear of the buffer from the write side flushes every carrier once,
  // and the reset operation that follows on the start bus again, after any
  // release or skip decided before the top saw the modulator reset.
  assign buffer_lost = run_seen && !buffer_run;
  assign flush_all   = flush_op || reset_op || buffer_lost;
  assign flush_mark  = flush_op;

  always_comb begin
    active_next      = active;
    flushing_next    = flushing;
    flush_after_next = flush_after;
    silent_next      = silent;
    stale_next       = stale;
    tail_next        = tail;
    gain_load        = 1'b0;
    remaining_load   = 1'b0;
    remaining_value  = remaining[slot] - 12'd1;
    take             = 1'b0;
    drop             = 1'b0;
    start_ok         = 1'b0;
    produce          = 1'b0;
    clear_line       = 1'b0;
    shift_line       = 1'b0;
    burst_start      = 1'b0;

    // Operations on any carrier, any cycle
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (skip_op && start_slot == carrier[1:0] && stale[carrier] != STALE_MAX) begin
        stale_next[carrier] = stale[carrier] + 9'd1;
      end
      if (flush_all) begin
        stale_next[carrier] = '0;
        if (active[carrier]) begin
          flush_after_next[carrier] = 1'b1;
        end else begin
          flushing_next[carrier] = 1'b1;
        end
      end
    end

    // Decision of the slot's carrier
    if (decide) begin
      if (release_op && start_slot == slot && !active_next[slot]) begin
        start_ok = !flushing_next[slot] && head_valid && head_first && (stale_next[slot] == '0);
        burst_start = 1'b1;
        take        = start_ok;
        produce     = 1'b1;
        clear_line  = 1'b1;
        shift_line  = 1'b1;
        flush_after_next[slot] = flushing_next[slot];
        flushing_next[slot]    = 1'b0;
        active_next[slot]      = 1'b1;
        silent_next[slot]      = !start_ok;
        remaining_load         = 1'b1;
        remaining_value        = (start_length == '0) ? '0 : start_length - 12'd1;
        tail_next[slot]        = '0;
        gain_load              = 1'b1;
        if (!start_ok && stale_next[slot] != STALE_MAX) begin
          stale_next[slot] = stale_next[slot] + 9'd1;
        end
      end else if (active_next[slot]) begin
        // A release that finds the carrier busy is taken as a skip.
        if (release_op && start_slot == slot && stale_next[slot] != STALE_MAX) begin
          stale_next[slot] = stale_next[slot] + 9'd1;
        end
        produce = 1'b1;
        if (symbol_due) begin
          shift_line = 1'b1;
          if (remaining[slot] != '0) begin
            remaining_load = 1'b1;
            take = !silent[slot] && head_valid && !head_first;
            if (!take) begin
              silent_next[slot] = 1'b1;
            end
          end else begin
            tail_next[slot] = tail[slot] + 3'd1;
            if (tail[slot] == 3'd7) begin
              active_next[slot]      = 1'b0;
              flushing_next[slot]    = flush_after_next[slot];
              flush_after_next[slot] = 1'b0;
              silent_next[slot]      = 1'b0;
            end
          end
        end
      end else if (head_valid) begin
        if (flushing_next[slot]) begin
          // A flush operation in this cycle marks the head old as well.
          if (head_old || flush_op) begin
            drop = 1'b1;
          end else if (head_first && head_plan_start) begin
            flushing_next[slot] = 1'b0;
            if (stale_next[slot] != '0) begin
              drop = 1'b1;
              stale_next[slot] = stale_next[slot] - 9'd1;
            end
          end else begin
            drop = 1'b1;
          end
        end else if (!head_first) begin
          drop = 1'b1;
        end else if (stale_next[slot] != '0) begin
          drop = 1'b1;
          stale_next[slot] = stale_next[slot] - 9'd1;
        end
      end
    end
  end

  assign advance = take || drop;

  // Carrier state, per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= '0;
      flushing    <= 4'hf;
      flush_after <= '0;
      silent      <= '0;
      stale       <= '0;
      tail        <= '0;
      busy        <= '0;
      run_seen    <= 1'b0;
    end else begin
      active      <= active_next;
      flushing    <= flushing_next;
      flush_after <= flush_after_next;
      silent      <= silent_next;
      stale       <= stale_next;
      tail        <= tail_next;
      busy        <= active_next;
      run_seen    <= buffer_run;
    end
  end

  // Gain and remaining count of each carrier, loaded only in its decision
  // cycle. Gates open while in reset: from a random start the reset can be
  // low with no falling edge, and a closed gate would keep its bank's start
  // value.
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    logic gain_clk;
    logic remaining_clk;

    sfb_clock_gate u_gain_gate (
      .clk     (clk),
      .enable  ((gain_load && slot == 2'(carrier)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    sfb_clock_gate u_remaining_gate (
      .clk     (clk),
      .enable  ((remaining_load && slot == 2'(carrier)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (remaining_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain[carrier] <= '0;
      end else begin
        gain[carrier] <= start_gain;
      end
    end

    always_ff @(posedge remaining_clk or negedge rst_n) begin
      if (!rst_n) begin
        remaining[carrier] <= '0;
      end else begin
        remaining[carrier] <= remaining_value;
      end
    end
  end

  // Frame of the deciding carrier, held for the slot
  logic frame_clk;

  sfb_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (decide || !rst_n),
    .scan_en (scan_en),
    .gclk    (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_clear  <= 1'b0;
      frame_shift  <= 1'b0;
      frame_symbol <= '0;
    end else begin
      frame_active <= produce;
      frame_clear  <= clear_line;
      frame_shift  <= shift_line;
      frame_symbol <= take ? head[23:0] : '0;
    end
  end

  // The reset operation comes while the buffer is cleared, so that it has
  // nothing to mark old.
  a_reset_while_cleared : assert property (@(posedge clk) disable iff (!rst_n)
    reset_op |-> !buffer_run);

  // The top releases a carrier only in its own slot cycle 0.
  a_release_in_slot : assert property (@(posedge clk) disable iff (!rst_n)
    release_op |-> decide && (start_slot == slot));

endmodule
