// Frame-synchronous descrambler for one 128-bit slice word per cycle.
module frm_descrambler (
  input  logic         clk,                      // ck_lane
  input  logic         rst_n,                    // lane domain, synchronous

  // FRAMER WORD (STAGE 2)
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic         seed_now,                 // FAS expected in this word
  input  logic         seed_next,                // FAS expected in the next valid word
  input  logic [3:0]   offset,

  // DESCRAMBLED WORD (STAGE 3)
  output logic [127:0] descrambled_data,
  output logic         descrambled_valid
);

  // The generator x^16 + x^12 + x^3 + x + 1 gives the key bit s[15] and then shifts
  // s = {s[14:0], s[15] ^ s[11] ^ s[2] ^ s[0]}, MSB of each byte first. It is loaded with
  // 0xFFFF at the first byte after MFAS. The state here is kept on line word boundaries:
  // the word that holds FAS mixes the old frame's key with the new one, and the word after
  // it starts from a state stepped back or forward from the seed by the FAS lane.
  localparam logic [15:0] SEED      = 16'hffff;
  localparam int          KEY_START = 7;         // FAS and MFAS bytes are not scrambled

  // SYMBOLIC GENERATOR
  // Every key bit, and every state bit one word later, is the parity of a set of state
  // bits. The sets are built here as 16-bit masks, 16 bits per entry.
  function automatic logic [2047:0] key_masks();
    logic [255:0]  state;                        // mask of each state bit
    logic [15:0]   feedback;
    logic [2047:0] masks;
    state = '0;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      state[17 * i] = 1'b1;
    end
    for (int step = 0; step < 128; step++) begin
      masks[16 * (8 * (step / 8) + 7 - step % 8) +: 16] = state[240 +: 16];
      feedback = state[240 +: 16] ^ state[176 +: 16] ^ state[32 +: 16] ^ state[0 +: 16];
      state = {state[239:0], feedback};
    end
    return masks;
  endfunction

  function automatic logic [255:0] word_step_masks();
    logic [255:0] state;
    logic [15:0]  feedback;
    state = '0;
    for (int i = 0; i < 16; i++) begin
      state[17 * i] = 1'b1;
    end
    for (int step = 0; step < 128; step++) begin
      feedback = state[240 +: 16] ^ state[176 +: 16] ^ state[32 +: 16] ^ state[0 +: 16];
      state = {state[239:0], feedback};
    end
    return state;
  endfunction

  localparam logic [2047:0] KEY_MASK  = key_masks();
  localparam logic [255:0]  STEP_MASK = word_step_masks();

  function automatic logic [127:0] key_of(input logic [15:0] state);
    logic [127:0] key;
    for (int b = 0; b < 128; b++) begin
      key[b] = ^(state & KEY_MASK[16 * b +: 16]);
    end
    return key;
  endfunction

  function automatic logic [15:0] word_step(input logic [15:0] state);
    logic [15:0] next;
    for (int i = 0; i < 16; i++) begin
      next[i] = ^(state & STEP_MASK[16 * i +: 16]);
    end
    return next;
  endfunction

  // SEED TABLES
  // Generator run on values, for the tables only.
  function automatic logic [15:0] run(input logic [15:0] state, input int steps);
    logic [15:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[14:0], value[15] ^ value[11] ^ value[2] ^ value[0]};
    end
    return value;
  endfunction

  function automatic logic [15:0] run_back(input logic [15:0] state, input int steps);
    logic [15:0] value;
    value = state;
    for (int step = 0; step < steps; step++) begin
      value = {value[0] ^ value[12] ^ value[3] ^ value[1], value[15:1]};
    end
    return value;
  endfunction

  function automatic logic [127:0] key_bytes(input logic [15:0] state);
    logic [15:0]  value;
    logic [127:0] key;
    value = state;
    for (int step = 0; step < 128; step++) begin
      key[8 * (step / 8) + 7 - step % 8] = value[15];
      value = {value[14:0], value[15] ^ value[11] ^ value[2] ^ value[0]};
    end
    return key;
  endfunction

  // State at the first byte of the word after the FAS word, for a FAS at lane k.
  function automatic logic [15:0] seed_after(input int lane);
    if (lane <= 9) begin
      return run(SEED, 8 * (9 - lane));
    end
    return run_back(SEED, 8 * (lane - 9));
  endfunction

  // Key bytes of the new frame in the FAS word, 128 bits per lane.
  function automatic logic [2047:0] start_key_table();
    logic [2047:0] table_key;
    logic [127:0]  seed_key;
    seed_key  = key_bytes(SEED);
    table_key = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int b = lane + KEY_START; b < 16; b++) begin
        table_key[128 * lane + 8 * b +: 8] = seed_key[8 * (b - lane - KEY_START) +: 8];
      end
    end
    return table_key;
  endfunction

  // Bytes of the FAS word that still belong to the old frame, 16 bits per lane.
  function automatic logic [255:0] start_own_table();
    logic [255:0] own;
    own = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int b = 0; b < lane; b++) begin
        own[16 * lane + b] = 1'b1;
      end
    end
    return own;
  endfunction

  // Key of the word after the FAS word, with the MFAS part of it cleared.
  function automatic logic [2047:0] after_key_table();
    logic [2047:0] table_key;
    for (int lane = 0; lane < 16; lane++) begin
      table_key[128 * lane +: 128] = key_bytes(seed_after(lane));
      for (int b = 0; b < lane - 9; b++) begin
        table_key[128 * lane + 8 * b +: 8] = 8'd0;
      end
    end
    return table_key;
  endfunction

  function automatic logic [255:0] after_state_table();
    logic [255:0] states;
    for (int lane = 0; lane < 16; lane++) begin
      states[16 * lane +: 16] = run(seed_after(lane), 128);
    end
    return states;
  endfunction

  // Tables turned to 16 lane bits per table bit.
  function automatic logic [2047:0] key_by_bit(input logic [2047:0] by_lane);
    logic [2047:0] by_bit;
    for (int lane = 0; lane < 16; lane++) begin
      for (int b = 0; b < 128; b++) begin
        by_bit[16 * b + lane] = by_lane[128 * lane + b];
      end
    end
    return by_bit;
  endfunction

  function automatic logic [255:0] state_by_bit(input logic [255:0] by_lane);
    logic [255:0] by_bit;
    for (int lane = 0; lane < 16; lane++) begin
      for (int b = 0; b < 16; b++) begin
        by_bit[16 * b + lane] = by_lane[16 * lane + b];
      end
    end
    return by_bit;
  endfunction

  localparam logic [2047:0] START_KEY   = key_by_bit(start_key_table());
  localparam logic [255:0]  START_OWN   = state_by_bit(start_own_table());
  localparam logic [2047:0] AFTER_KEY   = key_by_bit(after_key_table());
  localparam logic [255:0]  AFTER_STATE = state_by_bit(after_state_table());

  // KEY PIPELINE
  // The key of the next word is built one valid word ahead, so the data path is one XOR.
  logic [15:0]  state;                           // state at the first byte of the next word
  logic [127:0] key;                             // key of the word now in stage 2
  logic [127:0] key_running;
  logic [127:0] key_start;
  logic [127:0] own_bytes;

  assign key_running = key_of(state);

  // Tables are read by AND-OR on the decoded lane. An indexed constant array would be
  // taken for a ROM, and its address register moved behind it by synthesis.
  // Every table bit ORs its own 16 lane bits. An OR of whole 128-bit lane rows is
  // rewritten by Yosys into a chain that Verilator 5.046 simulates wrongly at lane 14.
  logic [15:0]  lane_hot;
  logic [127:0] start_key;
  logic [15:0]  start_own;
  logic [127:0] after_key;
  logic [15:0]  after_state;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_hot[lane] = offset == 4'(lane);
    end
    for (int b = 0; b < 128; b++) begin
      start_key[b] = |(START_KEY[16 * b +: 16] & lane_hot);
      after_key[b] = |(AFTER_KEY[16 * b +: 16] & lane_hot);
    end
    for (int b = 0; b < 16; b++) begin
      start_own[b]          = |(START_OWN[16 * b +: 16] & lane_hot);
      after_state[b]        = |(AFTER_STATE[16 * b +: 16] & lane_hot);
      own_bytes[8 * b +: 8] = {8{start_own[b]}};
    end
  end

  assign key_start = key_running & own_bytes | start_key;

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (seed_next) begin
        key <= key_start;
      end else if (seed_now) begin
        key <= after_key;
      end else begin
        key <= key_running;
      end
      state <= seed_now ? after_state : word_step(state);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (word_valid) begin
      descrambled_data <= word_data ^ key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descrambled_valid <= 1'b0;
    end else begin
      descrambled_valid <= word_valid;
    end
  end

endmodule
