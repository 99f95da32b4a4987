// Burst scheduler. Plan entries sit in a ring in the plan memory. The entry
// at the head is read and armed as soon as its carrier has none armed, and a
// late entry is skipped in the cycle after arming. An armed entry falls due
// when the time reaches its start. It is released in the first cycle of its
// carrier's next slot, with the cycles it waited as start_delay, or skipped
// if the carrier is still busy. A drop of the time-valid flag empties the
// plan, disarms every carrier and sends a flush to every group. A modulator
// reset, seen here as the clear of the configuration FIFO four cycles after
// rst_mod_n falls, disarms every carrier whose entry was armed before the
// fall and sends a reset operation to every group. It follows on the start
// bus every release and skip decided before it, so each carrier sets its
// stale count to 0 after those have acted. An entry armed since the fall is
// kept: if its release or skip is decided in the cycle of the reset, that
// operation goes first, the group's reset operation a cycle later, and a
// skip of the same carrier again behind it, so that its count stands.
module sfb_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         append,
  input  logic [47:0]  append_entry,
  output logic         append_ready,
  input  logic         time_valid,
  input  logic [23:0]  time_now,
  input  logic [4:0]   frame_cycle,
  input  logic         groups_open,
  input  logic         frames_on,
  input  logic         mod_clear,
  input  logic [15:0]  busy,
  output logic [3:0]   start_valid,
  output logic [7:0]   start_op,
  output logic [7:0]   start_slot,
  output logic [47:0]  start_length,
  output logic [31:0]  start_gain,
  output logic [19:0]  start_delay
);

  localparam logic [1:0] OP_RELEASE = 2'd0;
  localparam logic [1:0] OP_SKIP    = 2'd1;
  localparam logic [1:0] OP_FLUSH   = 2'd2;
  localparam logic [1:0] OP_RESET   = 2'd3;

  // Events
  logic [15:0] busy_seen;
  logic        time_valid_before;
  logic        mod_clear_before;
  logic        time_lost;
  logic        mod_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_valid_before <= 1'b0;
      mod_clear_before  <= 1'b0;
    end else begin
      time_valid_before <= time_valid;
      mod_clear_before  <= mod_clear;
    end
  end

  assign time_lost = time_valid_before & ~time_valid;
  assign mod_lost  = mod_clear & ~mod_clear_before;

  // Ring
  logic [8:0]  head;
  logic [8:0]  tail;
  logic        write;
  logic        read;
  logic        read_issued;
  logic        read_returning;
  logic        head_valid;
  logic [47:0] head_entry;
  logic [47:0] read_data;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [47:0] memory_wdata;
  logic        arm;
  logic [3:0]  head_tag;

  assign append_ready = ~((head[8] != tail[8]) && (head[7:0] == tail[7:0]));
  assign write        = append & append_ready;
  assign read         = (head != tail) & ~head_valid & ~read_issued & ~read_returning & ~time_lost;

  // A write and a read asked for in one cycle: the write goes first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_addr   <= 8'd0;
      memory_wdata  <= 48'd0;
    end else begin
      memory_enable <= write | read;
      memory_write  <= write;
      memory_addr   <= write ? tail[7:0] : head[7:0];
      memory_wdata  <= append_entry;
    end
  end

  sfb_sram_1p_256x48 u_plan (
    .clk    (clk),
    .enable (memory_enable),
    .write  (memory_write),
    .addr   (memory_addr),
    .wdata  (memory_wdata),
    .rdata  (read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      head_valid     <= 1'b0;
    end else if (time_lost) begin
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      head_valid     <= 1'b0;
    end else begin
      read_issued    <= read & ~write;
      read_returning <= read_issued;
      head_valid     <= read_returning | (head_valid & ~arm);
    end
  end

  // Gates open while in reset: from a random start the reset can be low
  // with no falling edge, and a closed gate would keep its bank's start value.
  logic tail_clk;
  logic head_pointer_clk;

  sfb_clock_gate u_tail_gate (
    .clk     (clk),
    .enable  (write | !rst_n),
    .scan_en (scan_en),
    .gclk    (tail_clk)
  );

  sfb_clock_gate u_head_pointer_gate (
    .clk     (clk),
    .enable  (time_lost | arm | !rst_n),
    .scan_en (scan_en),
    .gclk    (head_pointer_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= 9'd0;
    end else begin
      tail <= tail + 9'd1;
    end
  end

  always_ff @(posedge head_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 9'd0;
    end else if (time_lost) begin
      head <= tail;
    end else begin
      head <= head + 9'd1;
    end
  end

  logic head_clk;

  sfb_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (read_returning | !rst_n),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= 48'd0;
    end else begin
      head_entry <= read_data;
    end
  end

  // Arming
  logic [15:0] armed;
  logic        fresh;
  logic [3:0]  fresh_carrier;
  logic [23:0] fresh_age;
  logic        fresh_due;
  logic        fresh_late;

  assign head_tag = head_entry[27:24];
  assign arm      = head_valid & ~armed[head_tag] & time_valid & ~time_lost & ~mod_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh         <= 1'b0;
      fresh_carrier <= 4'd0;
    end else begin
      fresh         <= arm;
      fresh_carrier <= head_tag;
    end
  end

  // The head register still holds the entry in the cycle after arming.
  assign fresh_age  = time_now - head_entry[23:0];
  assign fresh_due  = fresh & ~fresh_age[23] & (fresh_age < 24'd6);
  assign fresh_late = fresh & ~fresh_age[23] & (fresh_age >= 24'd6);

  // Armed entries
  logic [23:0] start_time [16];
  logic [11:0] length     [16];
  logic [7:0]  gain       [16];
  logic [15:0] due;
  logic [4:0]  wait_cycles [16];
  logic [15:0] due_now;
  logic [15:0] disarm;
  logic [4:0]  slot_last_cycle [4];
  logic        decision_cycle;
  logic [1:0]  decision_slot;

  assign decision_cycle = (frame_cycle[2:0] == 3'd7) & frames_on;
  assign decision_slot  = frame_cycle[4:3] + 2'd1;

  for (genvar c = 0; c < 16; c++) begin : g_carrier
    logic        load_clk;
    logic        load;
    logic [43:0] entry;

    assign load       = arm & (head_tag == 4'(c));
    assign due_now[c] = armed[c] & time_valid &
                        (due[c] | (start_time[c] == time_now) | (fresh_due & (fresh_carrier == 4'(c))));

    sfb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load | !rst_n),
      .scan_en (scan_en),
      .gclk    (load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= 44'd0;
      end else begin
        entry <= {head_entry[47:28], head_entry[23:0]};
      end
    end

    assign start_time[c] = entry[23:0];
    assign length[c]     = entry[35:24];
    assign gain[c]       = entry[43:36];

    // State, and at the due cycle the cycles left to the release decision
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        armed[c]       <= 1'b0;
        due[c]         <= 1'b0;
        wait_cycles[c] <= 5'd0;
      end else begin
        if (load) begin
          armed[c] <= 1'b1;
          due[c]   <= 1'b0;
        end else if (disarm[c]) begin
          armed[c] <= 1'b0;
          due[c]   <= 1'b0;
        end else begin
          due[c] <= due_now[c];
        end
        if (due_now[c] & ~due[c]) begin
          wait_cycles[c] <= slot_last_cycle[c % 4] - frame_cycle;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot_cycle
    assign slot_last_cycle[s] = {2'(s - 1), 3'b111};
  end

  // Arms of the last four cycles, which a modulator reset keeps
  logic [3:0] recent_valid;
  logic [3:0] recent_tag [4];
  logic [15:0] recent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= '0;
      for (int i = 0; i < 4; i++) recent_tag[i] <= 4'd0;
    end else begin
      recent_valid <= {recent_valid[2:0], arm};
      recent_tag[0] <= head_tag;
      for (int i = 1; i < 4; i++) recent_tag[i] <= recent_tag[i - 1];
    end
  end

  always_comb begin
    recent = '0;
    for (int i = 0; i < 4; i++) begin
      if (recent_valid[i]) recent[recent_tag[i]] = 1'b1;
    end
  end

  // Start buses
  logic [3:0] skip_pending;
  logic [1:0] skip_slot [4];
  logic [3:0] reset_pending;
  logic [3:0] decided;

  // Late entries of the last three cycles. Arms are at least four cycles
  // apart, so one carrier number covers them.
  logic [2:0] late_recent;
  logic [3:0] late_carrier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_recent  <= '0;
      late_carrier <= 4'd0;
    end else begin
      late_recent <= {late_recent[1:0], fresh_late};
      if (fresh_late) late_carrier <= fresh_carrier;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [3:0] carrier;
    logic       decide;
    logic       carrier_busy;

    assign carrier      = {2'(g), decision_slot};
    // In the cycle of a modulator reset only a kept entry is decided.
    assign decide       = decision_cycle & due_now[carrier] & ~time_lost & (~mod_lost | recent[carrier]);
    assign carrier_busy = busy_seen[carrier];
    assign decided[g]   = decide;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_valid[g]           <= 1'b0;
        start_op[2*g +: 2]       <= OP_RELEASE;
        start_slot[2*g +: 2]     <= 2'd0;
        start_length[12*g +: 12] <= 12'd0;
        start_gain[8*g +: 8]     <= 8'd0;
        start_delay[5*g +: 5]    <= 5'd0;
        skip_pending[g]          <= 1'b0;
        skip_slot[g]             <= 2'd0;
        reset_pending[g]         <= 1'b0;
      end else begin
        start_length[12*g +: 12] <= (length[carrier] == 12'd0) ? 12'd1 : length[carrier];
        start_gain[8*g +: 8]     <= gain[carrier];
        start_delay[5*g +: 5]    <= due[carrier] ? wait_cycles[carrier] : 5'd0;
        if (time_lost & groups_open) begin
          start_valid[g]       <= 1'b1;
          start_op[2*g +: 2]   <= OP_FLUSH;
          start_slot[2*g +: 2] <= 2'd0;
        end else if (decide) begin
          start_valid[g]       <= 1'b1;
          start_op[2*g +: 2]   <= carrier_busy ? OP_SKIP : OP_RELEASE;
          start_slot[2*g +: 2] <= decision_slot;
        end else if ((mod_lost | reset_pending[g]) & groups_open) begin
          start_valid[g]       <= 1'b1;
          start_op[2*g +: 2]   <= OP_RESET;
          start_slot[2*g +: 2] <= 2'd0;
        end else if (skip_pending[g] & groups_open) begin
          start_valid[g]       <= 1'b1;
          start_op[2*g +: 2]   <= OP_SKIP;
          start_slot[2*g +: 2] <= skip_slot[g];
        end else begin
          start_valid[g]       <= 1'b0;
        end

        // A release or skip decided in the cycle of a modulator reset goes
        // out first, and the reset operation in the next cycle.
        reset_pending[g] <= mod_lost & decide & groups_open;

        // Late entries wait here for a cycle without a release decision or
        // reset operation. A late entry of the last three cycles at a
        // modulator reset was armed after the fall, so its skip goes out
        // (again) behind the reset operation, which voids the one before.
        // So does a skip for an entry decided in the cycle of the reset.
        if (time_lost) begin
          skip_pending[g] <= 1'b0;
        end else if (fresh_late & (fresh_carrier[3:2] == 2'(g))) begin
          skip_pending[g] <= 1'b1;
          skip_slot[g]    <= fresh_carrier[1:0];
        end else if (mod_lost & decide) begin
          skip_pending[g] <= 1'b1;
          skip_slot[g]    <= decision_slot;
        end else if (mod_lost & (|late_recent) & (late_carrier[3:2] == 2'(g))) begin
          skip_pending[g] <= 1'b1;
          skip_slot[g]    <= late_carrier[1:0];
        end else if (~decide & ~mod_lost & ~reset_pending[g] & groups_open) begin
          skip_pending[g] <= 1'b0;
        end
      end
    end

    a_one_skip : assert property (@(posedge clk) disable iff (!rst_n)
      (fresh_late & (fresh_carrier[3:2] == 2'(g))) |-> !(skip_pending[g] & decide));
  end

  // Disarm
  always_comb begin
    for (int c = 0; c < 16; c++) begin
      disarm[c] = time_lost | (mod_lost & ~recent[c]) |
                  (fresh_late & (fresh_carrier == 4'(c))) |
                  (decision_cycle & (c[1:0] == decision_slot) & due_now[c]);
    end
  end

  // An armed entry leaves only by a release or skip decided for it, by a late
  // skip, or by a disarm that the time loss or a modulator reset makes.
  for (genvar c = 0; c < 16; c++) begin : g_leave
    a_leave_decided : assert property (@(posedge clk) disable iff (!rst_n)
      (armed[c] & disarm[c] & ~time_lost & ~(mod_lost & ~recent[c]) & ~(fresh_late & (fresh_carrier == 4'(c))))
        |-> decided[c / 4]);
  end

  // Busy, as seen next to each group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 16'd0;
    end else begin
      busy_seen <= busy;
    end
  end

endmodule
