// Cycle plan of the core clock domain, shared by the units of the top
package sfb_timing_pkg;

  localparam int FRAME_CYCLES = 32;
  localparam int SLOT_CYCLES = 8;

  // Startup, counted from the core reset release
  localparam int GROUPS_OPEN = 8;
  localparam int FRAME_START = 16;

  // Release in frame cycle 8 s, buffer read in the group
  localparam int READ_DELAY = 2;

  // Latency shares from the read cycle to the output register. The last two
  // are the register stages of the top and follow from its RTL; only the
  // group's share may be set here.
  localparam int GROUP_CYCLES = 34;
  localparam int CROSSING_CYCLES = 1;
  localparam int SECOND_STAGE_CYCLES = 7;
  localparam int LATENCY = GROUP_CYCLES + CROSSING_CYCLES + SECOND_STAGE_CYCLES;

  // Frame cycle, modulo 8, in which a group output register holds a new sub-band sample
  localparam int SUB_PHASE = (READ_DELAY + GROUP_CYCLES) % SLOT_CYCLES;

  // Frame cycle, modulo 8, in which the top input registers hold it
  localparam int INPUT_PHASE = (SUB_PHASE + CROSSING_CYCLES) % SLOT_CYCLES;

  // First cycle with out_valid high
  localparam int FIRST_OUTPUT = FRAME_START + READ_DELAY + LATENCY;

  // Width of a second-stage sum of 18 x 16 bit products over the taps of a branch
  function automatic int sum_width(int taps);
    int bits;
    bits = 0;
    while ((1 << bits) < taps) begin
      bits++;
    end
    return 34 + bits;
  endfunction

endpackage
