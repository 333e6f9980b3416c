`timescale 1ns/1ps

module frm_tb;

  // FRAME GEOMETRY
  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int ROW_BYTES = 3824;
  localparam int ROW_WORDS = 239;
  localparam int FRAME_BYTES = 4 * ROW_BYTES;
  localparam int FRAME_WORDS = 956;
  localparam int SUB_ROW_BYTES = 2880;
  localparam int SUB_FRAME_BYTES = 4 * SUB_ROW_BYTES;
  localparam int SUB_FRAME_WORDS = 720;
  localparam int PAYLOAD_START = 16;             // zero-based column
  localparam int STUFF_START = 3816;
  localparam int SUB_EQUIPPED_BYTES = 2850;
  localparam int SUB_STUFF_START = PAYLOAD_START + SUB_EQUIPPED_BYTES;
  localparam int SUB_PAD_START = SUB_STUFF_START + 8;
  localparam real FRAME_NS = 1162.6;
  localparam logic [19:0] MAP_ALL = 20'hFFFFF;

  // RING ADDRESSES
  localparam int TOP = 0;
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int OVERFLOW = 2;
  localparam int TARGET = 3;
  localparam int MAP_A = 0;
  localparam int STATUS_A = 2;
  localparam int ERRORS = 4;
  localparam int COMMITTED_A = 5;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;               // executed by its node with error
  localparam int EXPECT_REJECT = 2;              // refused by the top node, hop kept
  localparam int EXPECT_PASS = 3;                // hop beyond the last node
  localparam int EXPECT_LOSSY = 4;               // may be lost, checked if it returns

  // LINE CADENCES
  localparam int CADENCE_NOMINAL = 0;
  localparam int CADENCE_BURST = 1;
  localparam int CADENCE_MAX = 2;
  localparam int CADENCE_RANDOM = 3;

  localparam int RNG_TEST = 0;
  localparam int RNG_LINE = 1;
  localparam int RNG_READY = 2;

  // PORTS
  logic          ck_lf = 1'b0;
  logic          ck_ls = 1'b0;
  logic          ck_core = 1'b0;
  logic          ck_ring = 1'b0;
  logic          ck_scan = 1'b0;
  logic          rst_lane_n = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [19:0]   scan_in = '0;
  logic [19:0]   scan_out;
  logic [1023:0] line_data = '0;
  logic [3:0]    line_valid = '0;
  logic [3:0]    line_fs = '0;
  logic [1023:0] odu_data;
  logic          odu_valid;
  logic          odu_ready = 1'b0;
  logic [7:0]    odu_fs;
  logic [7:0]    odu_mfs;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_sop = 1'b0;
  logic [7:0]    ring_out_data;
  logic          ring_out_sop;

  frm_top dut (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_core       (ck_core),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .line_data     (line_data),
    .line_valid    (line_valid),
    .line_fs       (line_fs),
    .odu_data      (odu_data),
    .odu_valid     (odu_valid),
    .odu_ready     (odu_ready),
    .odu_fs        (odu_fs),
    .odu_mfs       (odu_mfs),
    .ring_in_data  (ring_in_data),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_sop  (ring_out_sop)
  );

  // VERDICT
  int failures = 0;
  bit run_over = 1'b0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (failures == 41)
      $display("BENCH FAIL %0.3f ns: further failures are counted only", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  // RANDOM NUMBERS
  logic [63:0] prng_state [3];

  function automatic logic [31:0] prng(int stream);
    logic [63:0] x;
    x = prng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    prng_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(prng(RNG_TEST) % 32'(high - low + 1));
  endfunction

  // CLOCKS
  real lf_period = 0.8889;
  real ls_period = 1.1111;
  real core_period = 1.0;
  real ring_period = 5.0;

  // Edges are placed at absolute times, so rounding to 1 ps does not add up over a run.
  task automatic run_clock(int which, real period, real phase);
    longint edges;
    edges = 0;
    #(phase);
    forever begin
      edges++;
      #(phase + edges * period / 2.0 - $realtime);
      case (which)
        0: ck_lf = ~ck_lf;
        1: ck_ls = ~ck_ls;
        2: ck_core = ~ck_core;
        default: ck_ring = ~ck_ring;
      endcase
    end
  endtask

  // CK_SCAN runs only in test mode. Its edges fall between those of CK_RING.
  real scan_period = 10.0;
  bit  scan_clock_on = 1'b0;

  initial begin
    #(1.7);
    forever begin
      #(scan_period / 2.0);
      if (scan_clock_on || ck_scan)
        ck_scan = ~ck_scan;
    end
  end

  // SCRAMBLER KEYSTREAM
  logic [7:0] keystream [FRAME_BYTES];

  function automatic void build_keystream();
    logic [15:0] state;
    logic [7:0] value;
    state = 16'hFFFF;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      value = '0;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], state[15]};
        state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
      end
      keystream[i] = value;
    end
  endfunction

  // FRAME CONTENT
  logic [5:0]  fas_bad [SLICES][256];          // FAS bytes corrupted in this slice's frame of this MFAS
  int          lookalike_at [SLICES][256];     // frame byte that starts a FAS pattern after MFAS, or -1
  logic [19:0] line_map [SLICES];              // slots carried on a FUNC600 line
  int          sub_column [SLICES][SUB_EQUIPPED_BYTES];
  logic [19:0] map_before [SLICES];
  logic [19:0] map_after [SLICES];
  int          map_switch_frame = 1 << 30;
  int          base_mfas = 0;

  function automatic int frame_number(int mfas);
    return (mfas - base_mfas) & 255;
  endfunction

  function automatic logic [7:0] pattern_byte(int slice, int mfas, int index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1 + 32'(mfas) * 32'h85EBCA77 + 32'(slice) * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Some frames carry bytes chosen so that the scrambled FUNC800 line shows
  // F6 F6 F6 28 28 28 after MFAS, which the framer must not take for FAS.
  function automatic logic [7:0] content_byte(int slice, int mfas, int row, int column);
    int lookalike;
    if (row == 0 && column < 6)
      return ((column < 3) ? 8'hF6 : 8'h28) ^ (fas_bad[slice][mfas][column] ? 8'h5A : 8'h00);
    if (row == 0 && column == 6)
      return 8'(mfas);
    lookalike = row * ROW_BYTES + column - lookalike_at[slice][mfas];
    if (!rate_sub && lookalike_at[slice][mfas] > 6 && lookalike >= 0 && lookalike < 6)
      return ((lookalike < 3) ? 8'hF6 : 8'h28) ^ keystream[row * ROW_BYTES + column - 7];
    return pattern_byte(slice, mfas, row * ROW_BYTES + column);
  endfunction

  function automatic logic [19:0] map_for(int slice, int mfas);
    return (frame_number(mfas) >= map_switch_frame) ? map_after[slice] : map_before[slice];
  endfunction

  function automatic logic [127:0] expect_word(int slice, int mfas, int word);
    logic [127:0] value;
    logic [19:0] slot_map;
    int row;
    int first;
    int column;
    row = word / ROW_WORDS;
    first = (word % ROW_WORDS) * 16;
    slot_map = map_for(slice, mfas);
    for (int j = 0; j < 16; j++) begin
      column = first + j;
      if (column >= PAYLOAD_START && column < STUFF_START && !slot_map[(column - PAYLOAD_START) % 20])
        value[8*j +: 8] = 8'h00;
      else
        value[8*j +: 8] = content_byte(slice, mfas, row, column);
    end
    return value;
  endfunction

  function automatic logic [1023:0] expect_odu(int mfas, int word);
    logic [1023:0] value;
    for (int s = 0; s < SLICES; s++)
      value[128*s +: 128] = expect_word(s, mfas, word);
    return value;
  endfunction

  function automatic void build_sub_columns(int slice);
    int slots [15];
    int count;
    count = 0;
    for (int t = 0; t < 20; t++)
      if (line_map[slice][t]) begin
        if (count < 15)
          slots[count] = t;
        count++;
      end
    if (count != 15)
      fail($sformatf("bench: FUNC600 map %05h of slice %0d does not equip 15 slots", line_map[slice], slice));
    for (int q = 0; q < 190; q++)
      for (int r = 0; r < 15; r++)
        sub_column[slice][15*q + r] = PAYLOAD_START + 20*q + slots[r];
  endfunction

  // LINE STREAMS
  bit      rate_sub = 1'b0;                    // line format and line clock, 1 = FUNC600
  bit      traffic_on = 1'b0;
  int      lead_words [SLICES];
  int      fas_offset [SLICES];
  int      gen_mfas [SLICES];
  int      gen_pos [SLICES];
  int      fas_count [SLICES];
  int      fas_mfas [SLICES];
  realtime fas_time [SLICES];
  int      fas_position [SLICES];
  realtime skew_earliest [256];
  realtime skew_latest [256];
  int      skew_seen [256];
  real     skew_max = 0.0;

  function automatic logic [7:0] line_byte(int slice, int mfas, int pos);
    logic [7:0] plain;
    int row;
    int k;
    if (!rate_sub) begin
      row = pos / ROW_BYTES;
      plain = content_byte(slice, mfas, row, pos % ROW_BYTES);
    end else begin
      row = pos / SUB_ROW_BYTES;
      k = pos % SUB_ROW_BYTES;
      if (k < PAYLOAD_START)
        plain = content_byte(slice, mfas, row, k);
      else if (k < SUB_STUFF_START)
        plain = content_byte(slice, mfas, row, sub_column[slice][k - PAYLOAD_START]);
      else if (k < SUB_PAD_START)
        plain = content_byte(slice, mfas, row, STUFF_START + k - SUB_STUFF_START);
      else
        plain = 8'h00;
    end
    if (pos >= 7)
      plain ^= keystream[pos - 7];
    return plain;
  endfunction

  // The decoder keeps its slices within 57 ns of each other, and the bench checks
  // itself on every frame start.
  function automatic void track_skew(int mfas);
    if (skew_seen[mfas] == 0 || skew_seen[mfas] == SLICES) begin
      skew_seen[mfas] = 0;
      skew_earliest[mfas] = $realtime;
    end
    skew_seen[mfas]++;
    skew_latest[mfas] = $realtime;
    if (skew_seen[mfas] == SLICES) begin
      if (skew_latest[mfas] - skew_earliest[mfas] > skew_max)
        skew_max = skew_latest[mfas] - skew_earliest[mfas];
      if (skew_latest[mfas] - skew_earliest[mfas] > 57.0)
        fail($sformatf("bench: skew %0.1f ns at MFAS %0d exceeds 57 ns", skew_latest[mfas] - skew_earliest[mfas], mfas));
    end
  endfunction

  function automatic logic [127:0] next_line_word(int slice, int index_since_fs);
    logic [127:0] word;
    int frame_bytes;
    frame_bytes = rate_sub ? SUB_FRAME_BYTES : FRAME_BYTES;
    for (int j = 0; j < 16; j++) begin
      if (gen_pos[slice] == 0) begin
        fas_count[slice]++;
        fas_mfas[slice] = gen_mfas[slice];
        fas_time[slice] = $realtime;
        fas_position[slice] = 16 * index_since_fs + j;
        track_skew(gen_mfas[slice]);
      end
      word[8*j +: 8] = line_byte(slice, gen_mfas[slice], gen_pos[slice]);
      gen_pos[slice]++;
      if (gen_pos[slice] == frame_bytes) begin
        gen_pos[slice] = 0;
        gen_mfas[slice] = (gen_mfas[slice] + 1) & 255;
      end
    end
    return word;
  endfunction

  // Time of the last slice's FAS word of this frame, or -1 while a slice has not sent it
  function automatic realtime last_fas_time(int mfas);
    realtime latest;
    latest = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (fas_count[s] == 0 || fas_mfas[s] != mfas)
        return -1.0;
      if (fas_time[s] > latest)
        latest = fas_time[s];
    end
    return latest;
  endfunction

  function automatic void mark_errored(int first_mfas, int frames, logic [5:0] bytes);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < frames; f++)
        fas_bad[s][(first_mfas + f) & 255] = bytes;
  endfunction

  // The first full frame of every slice carries first_mfas, after lead_words words
  // and fas_offset bytes of the frame before it.
  function automatic void start_streams(int first_mfas);
    int frame_bytes;
    int lead;
    frame_bytes = rate_sub ? SUB_FRAME_BYTES : FRAME_BYTES;
    base_mfas = (first_mfas - 1) & 255;
    for (int s = 0; s < SLICES; s++) begin
      lead = 16 * lead_words[s] + fas_offset[s];
      gen_mfas[s] = base_mfas;
      gen_pos[s] = frame_bytes - lead;
      fas_count[s] = 0;
      fas_position[s] = -1;
      if (rate_sub)
        build_sub_columns(s);
    end
    for (int m = 0; m < 256; m++)
      skew_seen[m] = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_words[k] = 0;
      fs_index[k] = 1 << 20;
      cadence_acc[k] = 0.25 * k;
      cadence_step[k] = 7 * k;
      cadence_hist[k] = '0;
      cadence_idle[k] = 0;
    end
  endfunction

  // CADENCE
  int       cadence_mode = CADENCE_NOMINAL;
  real      cadence_ratio = 0.731;
  int       cadence_burst = 6;                 // 3-in-4 blocks between two long gaps
  real      cadence_acc [LANES];
  int       cadence_step [LANES];
  bit [2:0] cadence_hist [LANES];
  int       cadence_idle [LANES];

  // Nominal rate: the words of one frame in one frame period of the line clock.
  function automatic void set_nominal_cadence();
    cadence_mode = CADENCE_NOMINAL;
    if (rate_sub)
      cadence_ratio = SUB_FRAME_WORDS * ls_period / FRAME_NS;
    else
      cadence_ratio = FRAME_WORDS * lf_period / FRAME_NS;
    if (cadence_ratio > 0.75)
      cadence_ratio = 0.75;
  endfunction

  function automatic bit cadence_next(int k, bit force_valid, bit force_idle);
    bit valid;
    int period;
    int phase;
    case (cadence_mode)
      CADENCE_NOMINAL: begin
        cadence_acc[k] += cadence_ratio;
        valid = cadence_acc[k] >= 1.0;
      end
      CADENCE_BURST: begin
        period = 4 * cadence_burst + 2;
        phase = cadence_step[k] % period;
        valid = phase < 4 * cadence_burst && phase % 4 != 3;
      end
      CADENCE_MAX:
        valid = cadence_step[k] % 4 != 3;
      default: begin
        cadence_acc[k] += cadence_ratio;
        valid = cadence_acc[k] >= 0.5 + real'(prng(RNG_LINE) % 1000) / 1000.0;
      end
    endcase
    cadence_step[k]++;
    if (force_valid)
      valid = 1'b1;
    if (force_idle && cadence_idle[k] < 3)
      valid = 1'b0;

    // decoder rules: at most 3 valid in any 4 cycles, at most 3 idle cycles in a row
    if (cadence_hist[k] == 3'b111)
      valid = 1'b0;
    if (cadence_idle[k] >= 3)
      valid = 1'b1;

    // every partition keeps the same mean rate, so the skew cannot drift
    if (valid && (cadence_mode == CADENCE_NOMINAL || cadence_mode == CADENCE_RANDOM))
      cadence_acc[k] -= 1.0;
    cadence_hist[k] = {cadence_hist[k][1:0], valid};
    cadence_idle[k] = valid ? 0 : cadence_idle[k] + 1;
    return valid;
  endfunction

  // LINE DRIVER
  int      lane_words [LANES];
  int      fs_index [LANES];
  int      lane_reset_count = -1;              // line cycles until rst_lane_n rises
  realtime lane_reset_end = 0;
  int      reset_after_fas = -1;               // slice whose next FAS word starts a lane reset

  always @(negedge ck_lf)
    if (!rate_sub)
      line_cycle();

  always @(negedge ck_ls)
    if (rate_sub)
      line_cycle();

  // Inputs change on the falling edge, half a cycle away from the sampling edge.
  function automatic void line_cycle();
    logic [1023:0] data;
    logic [3:0] valid;
    logic [3:0] fs;
    bit force_valid;
    bit force_idle;
    int period;
    int s;
    int fas_before;
    force_valid = 1'b0;
    force_idle = 1'b0;
    if (lane_reset_count == 0) begin
      rst_lane_n = 1'b1;
      lane_reset_count = -1;
      lane_reset_end = $realtime;
      force_valid = 1'b1;
    end else if (lane_reset_count > 0) begin
      lane_reset_count--;
      force_idle = lane_reset_count == 0;
    end

    period = rate_sub ? SUB_FRAME_WORDS : FRAME_WORDS;
    fas_before = (reset_after_fas >= 0) ? fas_count[reset_after_fas] : 0;
    for (int k = 0; k < LANES; k++) begin
      valid[k] = 1'b0;
      fs[k] = 1'b0;
      if (traffic_on)
        valid[k] = cadence_next(k, force_valid, force_idle);
      else
        valid[k] = force_valid;
      if (valid[k] && traffic_on) begin
        fs[k] = (lane_words[k] % period) == fs_phase[k];
        fs_index[k] = fs[k] ? 0 : fs_index[k] + 1;
        lane_words[k]++;
        for (int h = 0; h < 2; h++) begin
          s = 2*k + h;
          data[256*k + 128*h +: 128] = next_line_word(s, fs_index[k]);
        end
      end else begin
        for (int i = 0; i < 8; i++)
          data[256*k + 32*i +: 32] = prng(RNG_LINE);
      end
    end
    line_data = data;
    line_valid = valid;
    line_fs = fs;

    // The pin falls with the FAS word and rises 3 cycles later, so the framer takes that word
    // just before its reset and no valid word after it.
    if (reset_after_fas >= 0 && fas_count[reset_after_fas] != fas_before) begin
      rst_lane_n = 1'b0;
      lane_reset_count = RESET_CYCLES - 1;
      reset_after_fas = -1;
    end
  endfunction

  int fs_phase [LANES];

  // ODU SIDE
  bit            odu_watch = 1'b0;
  bit            ready_stall = 1'b0;
  int            ready_drop_percent = 0;
  int            ready_low_left = 0;
  int            ready_budget = 80;            // tenths of a low cycle
  int            core_reset_count = -1;        // core cycles until rst_core_n rises
  int            core_low_cycles = 0;
  longint        core_cycles = 0;
  bit            offer_pending = 1'b0;
  bit            offer_valid = 1'b0;            // odu_valid at the last sample
  realtime       offer_rise = 0;                // when odu_valid last rose
  logic [1023:0] offer_data;
  logic [7:0]    offer_fs;
  logic [7:0]    offer_mfs;

  always @(negedge ck_core)
    odu_cycle();

  always @(negedge rst_core_n)
    offer_pending = 1'b0;

  // The demapper keeps odu_ready low for at most 8 + n/10 of any n cycles. A budget
  // that gains a tenth per cycle and pays one per low cycle holds to that.
  function automatic bit next_ready();
    bit low;
    ready_budget = (ready_budget < 80) ? ready_budget + 1 : 80;
    if (ready_stall)
      return 1'b0;
    low = 1'b0;
    if (ready_low_left > 0) begin
      ready_low_left--;
      low = 1'b1;
    end else if (ready_drop_percent > 0 && (prng(RNG_READY) % 100) < 32'(ready_drop_percent)) begin
      ready_low_left = (prng(RNG_READY) % 4 == 0) ? int'(prng(RNG_READY) % 3) : 0;
      low = 1'b1;
    end
    if (low && ready_budget >= 10) begin
      ready_budget -= 10;
      return 1'b0;
    end
    ready_low_left = 0;
    return 1'b1;
  endfunction

  // Outputs are sampled and odu_ready is driven on the falling edge. A word moves
  // at the next rising edge when both are high.
  function automatic void odu_cycle();
    bit ready;
    bit force_ready;
    core_cycles++;
    force_ready = 1'b0;
    if (core_reset_count == 0) begin
      rst_core_n = 1'b1;
      core_reset_count = -1;
      force_ready = 1'b1;
    end else if (core_reset_count > 0) begin
      core_reset_count--;
    end
    core_low_cycles = rst_core_n ? 0 : core_low_cycles + 1;

    // ODU PORT RULES
    if (odu_watch && offer_pending) begin
      assert (odu_valid)
        else fail("odu_valid fell before the offered word was accepted");
      assert (odu_data == offer_data && odu_fs == offer_fs && odu_mfs == offer_mfs)
        else fail("offered ODU word or its flags changed before it was accepted");
    end
    if (odu_watch && core_low_cycles > 4)
      assert (!odu_valid)
        else fail("odu_valid still high 4 core cycles after rst_core_n fell");
    if (odu_watch && !odu_valid)
      assert (odu_fs == 8'h00 && odu_mfs == 8'h00)
        else fail($sformatf("odu_fs %02h odu_mfs %02h while odu_valid is low", odu_fs, odu_mfs));
    if (odu_valid && !offer_valid)
      offer_rise = $realtime;
    offer_valid = odu_valid;

    // odu_ready is ignored while rst_core_n is low, so no word is counted then
    ready = odu_watch && (next_ready() || force_ready);
    odu_ready = ready;
    if (odu_watch && odu_valid && ready && rst_core_n)
      accept_word(odu_data, odu_fs, odu_mfs);
    offer_pending = odu_watch && odu_valid && !ready && rst_core_n;
    offer_data = odu_data;
    offer_fs = odu_fs;
    offer_mfs = odu_mfs;
    if (failures > 200)
      finish_run();
  endfunction

  // SCOREBOARD
  bit      sb_running = 1'b0;
  int      sb_mfas = 0;
  int      sb_word = 0;
  int      sb_releases = 0;
  longint  sb_checked = 0;
  longint  sb_release_words = 0;              // words since the last release
  bit      sb_restart_due = 1'b0;
  int      sb_spare = 0;                       // continuation words still allowed
  string   sb_cause = "";
  int      sb_release_mfas [$];
  realtime sb_frame_time [$];                  // frame starts since the last release
  realtime sb_release_offer = 0;               // first offer of word 0 at the last release
  realtime sb_release_fas = -1.0;              // last slice's FAS word of that frame
  int      sweep_target = -1;                  // target of a release that a lane reset may cut
  int      sweep_words = 0;

  function automatic void expect_restart(string cause, int spare);
    sb_restart_due = 1'b1;
    sb_spare = spare;
    sb_cause = cause;
  endfunction

  function automatic void describe_mismatch(logic [1023:0] seen, logic [7:0] fs, logic [7:0] mfs,
                                            int mfas, int word, string what);
    logic [1023:0] expected;
    int shown;
    expected = expect_odu(mfas, word);
    shown = 0;
    fail($sformatf("%s at core cycle %0d: expected MFAS %0d word %0d (fs %02h mfs %02h), seen fs %02h mfs %02h",
                   what, core_cycles, mfas, word, (word == 0) ? 8'hFF : 8'h00,
                   (word == 0 && mfas == 0) ? 8'hFF : 8'h00, fs, mfs));
    for (int s = 0; s < SLICES; s++)
      if (seen[128*s +: 128] != expected[128*s +: 128] && shown < 3) begin
        shown++;
        $display("  slice %0d expected %032h", s, expected[128*s +: 128]);
        $display("  slice %0d seen     %032h", s, seen[128*s +: 128]);
      end
  endfunction

  function automatic bit word_matches(logic [1023:0] data, logic [7:0] fs, logic [7:0] mfs, int mfas, int word);
    logic [7:0] expect_fs;
    logic [7:0] expect_mfs;
    expect_fs = (word == 0) ? 8'hFF : 8'h00;
    expect_mfs = (word == 0 && mfas == 0) ? 8'hFF : 8'h00;
    return fs == expect_fs && mfs == expect_mfs && data == expect_odu(mfas, word);
  endfunction

  function automatic void advance_word();
    sb_release_words++;
    sb_word++;
    if (sb_word == FRAME_WORDS) begin
      sb_word = 0;
      sb_mfas = (sb_mfas + 1) & 255;
    end
  endfunction

  function automatic void accept_word(logic [1023:0] data, logic [7:0] fs, logic [7:0] mfs);
    int mfas;
    sb_checked++;

    // first word after a reset across the release
    if (sweep_target >= 0) begin
      if (sweep_words == 0 && (fs != 8'hFF || mfs != {8{sweep_target == 0}} || data[55:48] != 8'(sweep_target)))
        fail($sformatf("first ODU word after a lane reset at the release: MFAS %0d, fs %02h, mfs %02h, target %0d",
                       data[55:48], fs, mfs, sweep_target));
      sweep_words++;
    end
    if (sb_running && word_matches(data, fs, mfs, sb_mfas, sb_word)) begin
      if (sb_restart_due) begin
        if (sb_spare == 0)
          fail($sformatf("ODU words go on after %s (MFAS %0d word %0d)", sb_cause, sb_mfas, sb_word));
        else
          sb_spare--;
      end
      if (sb_word == 0)
        sb_frame_time.push_back($realtime);
      advance_word();
      return;
    end

    // a release starts at word 0 of the target frame in every slice
    mfas = int'(data[55:48]);
    if ((!sb_running || sb_restart_due) && fs != 8'h00) begin
      if (word_matches(data, fs, mfs, mfas, 0)) begin
        sb_releases++;
        sb_release_mfas.push_back(mfas);
        sb_restart_due = 1'b0;
        sb_running = 1'b1;
        sb_mfas = mfas;
        sb_word = 0;
        sb_release_words = 0;
        sb_frame_time.delete();
        sb_frame_time.push_back($realtime);
        sb_release_offer = offer_rise;
        sb_release_fas = last_fas_time(mfas);
        note($sformatf("ODU release %0d at MFAS %0d", sb_releases, mfas));
        advance_word();
        return;
      end
    end

    // A wrong word keeps its place in the stream, so one bad byte is reported once.
    if (sb_running) begin
      describe_mismatch(data, fs, mfs, sb_mfas, sb_word, "ODU word wrong");
      advance_word();
    end else begin
      describe_mismatch(data, fs, mfs, mfas, 0, "ODU word outside a release");
    end
  endfunction

  // RING
  typedef struct {
    int      ticket;
    bit      write;
    int      hop;
    int      address;
    int      data;
    int      outcome;
    longint  sent;
  } ring_packet_t;

  function automatic logic [7:0] ring_head_back(ring_packet_t packet);
    case (packet.outcome)
      EXPECT_REJECT: return {packet.write, 1'b1, 3'(packet.hop), 3'(packet.address)};
      EXPECT_PASS:   return {packet.write, 1'b0, 3'(packet.hop - 5), 3'(packet.address)};
      default:       return {packet.write, 1'b1, 3'b000, 3'(packet.address)};
    endcase
  endfunction

  bit           scan_ring = 1'b0;              // ring driven on ck_scan in test mode
  ring_packet_t ring_queue [$];
  ring_packet_t ring_flight [$];
  ring_packet_t ring_tx_packet;
  int           ring_tx_byte = -1;
  int           ring_tickets = 0;
  int           ring_result [int];
  bit           ring_answered [int];
  bit           ring_lost [int];
  realtime      ring_sop_time [int];
  int           ring_rx_count = -1;
  longint       ring_rx_start = 0;
  logic [7:0]   ring_rx_bytes [5];
  bit           ring_watch = 1'b0;
  int           ring_quiet = 0;                // ring cycles without idle checks
  longint       ring_cycles = 0;
  int           ring_reset_count = -1;         // ring cycles until rst_ring_n rises
  int           ring_low_cycles = 0;

  function automatic logic [7:0] ring_byte(ring_packet_t packet, int index);
    case (index)
      0: return {packet.write, 1'b0, 3'(packet.hop), 3'(packet.address)};
      1: return 8'h00;
      2: return 8'(packet.data);
      3: return 8'(packet.data >> 8);
      default: return 8'(packet.data >> 16);
    endcase
  endfunction

  always @(negedge ck_ring)
    if (!scan_ring)
      ring_cycle();

  always @(negedge ck_scan)
    if (scan_ring)
      ring_cycle();

  always @(negedge rst_ring_n)
    ring_reset_drop();

  // Packets in flight when the ring transport resets are lost.
  function automatic void ring_reset_drop();
    foreach (ring_flight[i])
      ring_lost[ring_flight[i].ticket] = 1'b1;
    ring_flight.delete();
    ring_tx_byte = -1;
    ring_rx_count = -1;
    ring_in_sop = 1'b0;
    ring_in_data = 8'h00;
  endfunction

  // Bytes of a packet lost just after a ring reset may still pass without sop, so
  // idle bytes are not checked for a while after it.
  function automatic void ring_cycle();
    ring_cycles++;
    if (ring_reset_count == 0) begin
      rst_ring_n = 1'b1;
      ring_reset_count = -1;
      ring_quiet = 16;
    end else if (ring_reset_count > 0) begin
      ring_reset_count--;
    end
    if (ring_quiet > 0)
      ring_quiet--;
    ring_low_cycles = rst_ring_n ? 0 : ring_low_cycles + 1;
    if (ring_watch && ring_low_cycles > 3 && (ring_out_sop || ring_out_data != 8'h00))
      fail($sformatf("ring_out carries %b %02h during rst_ring_n", ring_out_sop, ring_out_data));

    ring_receive();

    // transmit
    if (!rst_ring_n) begin
      ring_in_sop = 1'b0;
      ring_in_data = 8'h00;
      return;
    end
    if (ring_tx_byte < 0 && ring_queue.size() > 0) begin
      ring_tx_packet = ring_queue.pop_front();
      ring_tx_packet.sent = ring_cycles;
      ring_sop_time[ring_tx_packet.ticket] = $realtime;
      ring_flight.push_back(ring_tx_packet);
      ring_tx_byte = 0;
    end
    if (ring_tx_byte >= 0) begin
      ring_in_sop = ring_tx_byte == 0;
      ring_in_data = ring_byte(ring_tx_packet, ring_tx_byte);
      ring_tx_byte = (ring_tx_byte == 4) ? -1 : ring_tx_byte + 1;
    end else begin
      ring_in_sop = 1'b0;
      ring_in_data = 8'h00;
    end
  endfunction

  function automatic void ring_receive();
    if (!rst_ring_n || !ring_watch) begin
      ring_rx_count = -1;
      return;
    end
    if (ring_out_sop) begin
      if (ring_rx_count >= 0)
        fail($sformatf("ring_out starts a packet after %0d bytes of another", ring_rx_count));
      ring_rx_count = 0;
      ring_rx_start = ring_cycles;
    end
    if (ring_rx_count >= 0) begin
      ring_rx_bytes[ring_rx_count] = ring_out_data;
      ring_rx_count++;
      if (ring_rx_count == 5) begin
        ring_rx_count = -1;
        ring_complete();
      end
    end else if (ring_out_data != 8'h00 && ring_quiet == 0) begin
      fail($sformatf("ring_out idle byte %02h is not zero", ring_out_data));
    end

    // time-out of the oldest packet
    if (ring_flight.size() > 0 && ring_cycles - ring_flight[0].sent > 60) begin
      if (ring_flight[0].outcome != EXPECT_LOSSY)
        fail($sformatf("no ring response to %s hop %0d register %0d", ring_flight[0].write ? "write" : "read",
                       ring_flight[0].hop, ring_flight[0].address));
      ring_lost[ring_flight[0].ticket] = 1'b1;
      void'(ring_flight.pop_front());
    end
  endfunction

  function automatic void ring_complete();
    ring_packet_t packet;
    int data;
    bit error;
    bit want_error;

    // a packet that may have been lost gives way to the next one
    while (ring_flight.size() > 1 && ring_flight[0].outcome == EXPECT_LOSSY &&
           ring_rx_bytes[0] != ring_head_back(ring_flight[0])) begin
      ring_lost[ring_flight[0].ticket] = 1'b1;
      void'(ring_flight.pop_front());
    end
    if (ring_flight.size() == 0) begin
      fail($sformatf("ring response %02h %02h with no packet in flight", ring_rx_bytes[0], ring_rx_bytes[1]));
      return;
    end
    packet = ring_flight.pop_front();
    data = {8'h00, ring_rx_bytes[4], ring_rx_bytes[3], ring_rx_bytes[2]};
    error = ring_rx_bytes[1][7];
    if (ring_rx_bytes[0] != ring_head_back(packet))
      fail($sformatf("ring response byte 0 %02h to packet %02h, expected %02h", ring_rx_bytes[0],
                     ring_byte(packet, 0), ring_head_back(packet)));
    if (ring_rx_bytes[1][6:0] != 7'd0)
      fail($sformatf("ring response byte 1 %02h has bits 6:0 set", ring_rx_bytes[1]));
    if (packet.outcome != EXPECT_LOSSY && ring_rx_start - packet.sent != 5)
      fail($sformatf("ring response after %0d ring cycles, 5 expected", ring_rx_start - packet.sent));
    want_error = packet.outcome == EXPECT_ERROR || packet.outcome == EXPECT_REJECT;
    if (packet.outcome != EXPECT_LOSSY && error != want_error)
      fail($sformatf("ring %s hop %0d register %0d answered with error %b", packet.write ? "write" : "read",
                     packet.hop, packet.address, error));
    if ((packet.write || error || packet.outcome == EXPECT_PASS) && data != (packet.data & 32'hFFFFFF))
      fail($sformatf("ring response carries %06h, not the %06h sent", data, packet.data & 32'hFFFFFF));
    ring_result[packet.ticket] = data;
    ring_answered[packet.ticket] = 1'b1;
  endfunction

  task automatic ring_post(bit write, int hop, int address, int data, int outcome, output int ticket);
    ring_packet_t packet;
    ring_tickets++;
    ticket = ring_tickets;
    packet.ticket = ticket;
    packet.write = write;
    packet.hop = hop;
    packet.address = address;
    packet.data = data;
    packet.outcome = outcome;
    packet.sent = 0;
    ring_queue.push_back(packet);
  endtask

  // Scenario code waits by delays only. With Verilator 5.046, a process that starts
  // waiting on a clock edge in the time step in which that clock has just changed
  // can hide the change from every other process, the design's flops included.
  task automatic ring_wait(int ticket, output int data, output bit answered);
    while (!ring_answered.exists(ticket) && !ring_lost.exists(ticket))
      #(ring_period);
    answered = ring_answered.exists(ticket);
    data = answered ? ring_result[ticket] : 0;
  endtask

  task automatic ring_write(int hop, int address, int data, int outcome = EXPECT_OK);
    int ticket;
    int result;
    bit answered;
    ring_post(1'b1, hop, address, data, outcome, ticket);
    ring_wait(ticket, result, answered);
  endtask

  task automatic ring_read(int hop, int address, output int data);
    int ticket;
    bit answered;
    ring_post(1'b0, hop, address, 0, EXPECT_OK, ticket);
    ring_wait(ticket, data, answered);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() > 0 || ring_flight.size() > 0 || ring_tx_byte >= 0)
      #(ring_period);
  endtask

  function automatic int lane_hop(int lane);
    return 4 - lane;
  endfunction

  // CONFIGURATION
  bit          cfg_enable = 1'b0;
  logic [19:0] staged [SLICES];
  logic [19:0] committed [SLICES];

  task automatic write_control(bit enable, bit sub, bit apply);
    cfg_enable = enable;
    ring_write(TOP, CONTROL, {29'd0, apply, enable, sub});
  endtask

  task automatic write_maps(input logic [19:0] maps [SLICES]);
    int tickets [SLICES];
    int data;
    bit answered;
    for (int s = 0; s < SLICES; s++) begin
      staged[s] = maps[s];
      ring_post(1'b1, lane_hop(s / 2), MAP_A + s % 2, int'(maps[s]), EXPECT_OK, tickets[s]);
    end
    for (int s = 0; s < SLICES; s++)
      ring_wait(tickets[s], data, answered);
  endtask

  task automatic wait_apply_done(real timeout_ns);
    int control;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(TOP, CONTROL, control);
      if (!control[2])
        break;
      if ($realtime - start > timeout_ns) begin
        fail("map apply still pending");
        break;
      end
      #(50);
    end
  endtask

  task automatic check_committed();
    int tickets [SLICES];
    int data;
    bit answered;
    for (int s = 0; s < SLICES; s++)
      ring_post(1'b0, lane_hop(s / 2), COMMITTED_A + s % 2, 0, EXPECT_OK, tickets[s]);
    for (int s = 0; s < SLICES; s++) begin
      ring_wait(tickets[s], data, answered);
      if (answered && data != int'(committed[s]))
        fail($sformatf("COMMITTED of slice %0d reads %05h, expected %05h", s, data, committed[s]));
    end
  endtask

  task automatic check_staged();
    int tickets [SLICES];
    int data;
    bit answered;
    for (int s = 0; s < SLICES; s++)
      ring_post(1'b0, lane_hop(s / 2), MAP_A + s % 2, 0, EXPECT_OK, tickets[s]);
    for (int s = 0; s < SLICES; s++) begin
      ring_wait(tickets[s], data, answered);
      if (answered && data != int'(staged[s]))
        fail($sformatf("MAP of slice %0d reads %05h, expected %05h", s, data, staged[s]));
    end
  endtask

  // Maps staged before an apply take effect at once while the slices are unlocked.
  task automatic apply_maps(bit sub);
    write_control(cfg_enable, sub, 1'b1);
    wait_apply_done(2000);
    for (int s = 0; s < SLICES; s++)
      committed[s] = staged[s];
    check_committed();
  endtask

  task automatic check_control(bit sub, bit pending);
    int control;
    ring_read(TOP, CONTROL, control);
    if (control[2:0] != {pending, cfg_enable, sub})
      fail($sformatf("CONTROL reads %0h, expected %0h", control, {pending, cfg_enable, sub}));
  endtask

  // STATUS AND ERRORS
  task automatic wait_all_locked(real timeout_ns);
    int status;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(TOP, STATUS, status);
      if (status[7:0] == 8'hFF)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("slices not all locked: STATUS %03h", status));
        finish_run();
      end
      #(100);
    end
    note("all slices locked");
  endtask

  // TARGET is read only after a STATUS read that shows the arm.
  task automatic wait_armed(real timeout_ns, output int target);
    int status;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(TOP, STATUS, status);
      if (status[8] && status[7:0] == 8'hFF)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no arm with all slices locked within %0.0f ns: STATUS %03h", timeout_ns, status));
        finish_run();
      end
      #(100);
    end
    ring_read(TOP, TARGET, target);
  endtask

  // Frames first_mfas and first_mfas + 1 carry the first FAS that the framers can see, and
  // the next ones carry errored FAS. Every slice is out of frame after the first, and in frame
  // at the second's position after the second and the first errored one.
  task automatic check_frame_search(int first_mfas, string after);
    int tickets [SLICES];
    int data;
    bit answered;
    bit expected;
    string state;
    note($sformatf("good FAS at MFAS %0d and %0d after %s, errored from %0d", first_mfas, (first_mfas + 1) & 255,
                   after, (first_mfas + 2) & 255));
    for (int f = 0; f < 3; f++) begin
      wait_all_fas((first_mfas + f) & 255, 2.5 * FRAME_NS);
      #(200);
      expected = f > 0;
      state = expected ? "in frame" : "out of frame";
      for (int s = 0; s < SLICES; s++)
        ring_post(1'b0, lane_hop(s / 2), STATUS_A + s % 2, 0, EXPECT_OK, tickets[s]);
      for (int s = 0; s < SLICES; s++) begin
        ring_wait(tickets[s], data, answered);
        if (answered && data[0] != expected)
          fail($sformatf("STATUS of slice %0d reads %05h after the FAS of MFAS %0d, %s expected", s, data,
                         (first_mfas + f) & 255, state));
        if (answered && expected && data[17:4] != 14'(fas_position[s]))
          fail($sformatf("STATUS of slice %0d gives FAS position %0d after the FAS of MFAS %0d, expected %0d", s,
                         data[17:4], (first_mfas + f) & 255, fas_position[s]));
      end
    end
  endtask

  task automatic wait_release(int count, real timeout_ns);
    realtime start;
    start = $realtime;
    while (sb_releases < count) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no ODU release %0d within %0.0f ns", count, timeout_ns));
        finish_run();
      end
      #(10);
    end
  endtask

  task automatic wait_words(int count, real timeout_ns);
    realtime start;
    start = $realtime;
    while (!sb_running || sb_release_words < longint'(count)) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("ODU delivered %0d of %0d words after the release", sb_release_words, count));
        finish_run();
      end
      #(10);
    end
  endtask

  task automatic wait_odu_quiet(int cycles, real timeout_ns);
    realtime start;
    longint last;
    int still;
    start = $realtime;
    last = sb_checked;
    still = 0;
    while (still < cycles) begin
      #(core_period);
      if (sb_checked != last || odu_valid) begin
        still = 0;
        last = sb_checked;
      end else begin
        still++;
      end
      if ($realtime - start > timeout_ns) begin
        fail("ODU port does not go quiet");
        break;
      end
    end
  endtask

  // The arm follows an enable write by 30 to 40 ns. When no slice starts a frame
  // from just before the write until 60 ns after it, every wr_mfas is known at the
  // arm and the target is exact. Otherwise it may be one later.
  int target_low = -1;
  int target_high = -1;

  task automatic enable_and_predict(bit sub, bit apply = 1'b0);
    int low;
    int high;
    realtime posted;
    posted = $realtime;
    low = fas_mfas[0];
    for (int s = 1; s < SLICES; s++)
      if (((fas_mfas[s] - low) & 255) < 128)
        low = fas_mfas[s];
    write_control(1'b1, sub, apply);
    wait_until(posted + 60.0);
    high = low;
    for (int s = 0; s < SLICES; s++) begin
      if (((fas_mfas[s] - high) & 255) < 128)
        high = fas_mfas[s];
      if (fas_time[s] > posted - 25.0)
        high = (low + 1) & 255;
    end
    target_low = (low + 2) & 255;
    target_high = (high + 2) & 255;
  endtask

  task automatic check_target();
    int target;
    int status;
    ring_read(TOP, TARGET, target);
    if (target[7:0] != 8'(sb_release_mfas[$]))
      fail($sformatf("TARGET reads %0d, release was at MFAS %0d", target[7:0], sb_release_mfas[$]));
    if (target_low >= 0)
      note($sformatf("target %0d, predicted %0d to %0d", target[7:0], target_low, target_high));
    if (target_low >= 0 && sb_release_mfas[$] != target_low && sb_release_mfas[$] != target_high)
      fail($sformatf("release at MFAS %0d after an enable, target %0d expected%s", sb_release_mfas[$], target_low,
                     (target_high != target_low) ? $sformatf(" or %0d", target_high) : ""));
    target_low = -1;
    ring_read(TOP, STATUS, status);
    if (status[9:8] != 2'b11)
      fail($sformatf("STATUS %03h after the release, arm and released expected", status));
  endtask

  task automatic check_slice_status(bit position);
    int tickets [SLICES];
    int data;
    bit answered;
    for (int s = 0; s < SLICES; s++)
      ring_post(1'b0, lane_hop(s / 2), STATUS_A + s % 2, 0, EXPECT_OK, tickets[s]);
    for (int s = 0; s < SLICES; s++) begin
      ring_wait(tickets[s], data, answered);
      if (!answered)
        continue;
      if (data[1:0] != 2'b11)
        fail($sformatf("STATUS of slice %0d reads %05h, in frame and multiframe lock expected", s, data));
      if (position && data[17:4] != 14'(fas_position[s]))
        fail($sformatf("STATUS of slice %0d gives FAS position %0d, expected %0d", s, data[17:4], fas_position[s]));
    end
  endtask

  task automatic check_errors(input logic [5:0] allowed [LANES]);
    int tickets [LANES];
    int data;
    bit answered;
    for (int k = 0; k < LANES; k++)
      ring_post(1'b0, lane_hop(k), ERRORS, 0, EXPECT_OK, tickets[k]);
    for (int k = 0; k < LANES; k++) begin
      ring_wait(tickets[k], data, answered);
      if (answered && (data[5:0] & ~allowed[k]) != 6'd0)
        fail($sformatf("ERRORS of lane %0d reads %02h", k, data[5:0]));
    end
  endtask

  task automatic check_overflow(logic [7:0] expected);
    int data;
    ring_read(TOP, OVERFLOW, data);
    if (data[7:0] != expected)
      fail($sformatf("OVERFLOW reads %02h, expected %02h", data[7:0], expected));
  endtask

  task automatic finish_checks(input logic [5:0] allowed [LANES], int min_words);
    check_errors(allowed);
    check_overflow(8'h00);
    if (sb_restart_due)
      fail($sformatf("no new release after %s", sb_cause));
    if (sb_release_words < longint'(min_words))
      fail($sformatf("only %0d ODU words after the last release", sb_release_words));
    note($sformatf("%0d ODU words checked over %0d releases, largest line skew %0.1f ns", sb_checked, sb_releases,
                   skew_max));
  endtask

  // RESETS
  // Minimum lengths: 3 cycles of its own clock for a reset alone, 9 ring cycles for
  // rst_ring_n and rst_lane_n together.
  localparam int RESET_CYCLES = 3;
  localparam int CONFIG_RESET_NS = 45;

  function automatic int cycles_for(real length_ns, real period);
    int cycles;
    cycles = int'(length_ns / period);
    if (cycles * period < length_ns)
      cycles++;
    return cycles;
  endfunction

  // Each reset is asserted now and released on a falling edge of its own clock,
  // at least the minimum length later, with a transfer offered in the first cycle
  // after it ends.
  task automatic pulse_lane_reset();
    rst_lane_n = 1'b0;
    lane_reset_count = RESET_CYCLES;
    while (!rst_lane_n)
      #(0.1);
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    core_reset_count = RESET_CYCLES;
    while (!rst_core_n)
      #(0.1);
  endtask

  // A packet sent in the first ring cycle may be lost, but the one that follows it
  // from the sixth cycle on must be executed.
  task automatic pulse_ring_reset();
    int ticket;
    rst_ring_n = 1'b0;
    ring_reset_count = RESET_CYCLES;
    post_after_ring_reset();
    while (!rst_ring_n)
      #(0.1);
  endtask

  task automatic post_after_ring_reset();
    int ticket;
    ring_queue.delete();
    ring_post(1'b0, TOP, CONTROL, 0, EXPECT_LOSSY, ticket);
    ring_post(1'b0, TOP, STATUS, 0, EXPECT_OK, ticket);
  endtask

  task automatic power_on();
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(61.7);
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * ring_period);
    ring_watch = 1'b1;
    odu_watch = 1'b1;
  endtask

  // SCENARIO HELPERS
  logic [19:0] maps_all [SLICES];
  logic [5:0]  no_errors [LANES];

  // Offsets base + 5s cover eight byte offsets, and bases 0 and 8 together all 16.
  function automatic void set_leads(int low, int high, int offset_base = -1);
    for (int s = 0; s < SLICES; s++) begin
      lead_words[s] = pick(low, high);
      fas_offset[s] = (offset_base < 0) ? pick(0, 15) : (offset_base + 5 * s) % 16;
    end
  endfunction

  function automatic void set_fs_phases();
    for (int k = 0; k < LANES; k++)
      fs_phase[k] = pick(0, (rate_sub ? SUB_FRAME_WORDS : FRAME_WORDS) - 1);
  endfunction

  // FUNC600 maps: five slots out per slice, the worst case (slots 15 to 19 out) in
  // slice 7. A step of 7 slots gives odd and even counts in each group of slots.
  function automatic logic [19:0] sub_map(int slice, int variant);
    logic [19:0] slot_map;
    slot_map = MAP_ALL;
    if (slice == 7 - variant % 8)
      return 20'h07FFF;
    for (int i = 0; i < 5; i++)
      slot_map[(3 * slice + 7 * i + variant) % 20] = 1'b0;
    return slot_map;
  endfunction

  task automatic start_traffic(bit sub, int first_mfas);
    string layout;
    rate_sub = sub;
    set_fs_phases();
    start_streams(first_mfas);
    traffic_on = 1'b1;
    layout = "";
    for (int s = 0; s < SLICES; s++)
      layout = {layout, $sformatf(" %0d/%0d", lead_words[s], fas_offset[s])};
    note($sformatf("%s traffic from MFAS %0d, lead words/FAS offset per slice:%s", sub ? "FUNC600" : "FUNC800",
                   first_mfas, layout));
  endtask

  // SCENARIO STEPS
  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_all_fas(int mfas, real timeout_ns);
    realtime start;
    start = $realtime;
    while (last_fas_time(mfas) < 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("bench: no FAS of MFAS %0d in every slice within %0.0f ns", mfas, timeout_ns));
        finish_run();
      end
      #(0.5);
    end
  endtask

  task automatic wait_sop(int ticket);
    while (!ring_sop_time.exists(ticket))
      #(0.5);
  endtask

  // With test_mode high and scan_en low every flop runs on ck_scan as in function,
  // and the resets are held off. A packet then crosses the five ring nodes in 5
  // ck_scan cycles, while ck_ring and the line clocks keep running.
  task automatic scan_capture_check();
    int data;
    ring_idle();
    note("test_mode set with scan_en low, the ring on ck_scan");
    test_mode = 1'b1;
    scan_ring = 1'b1;
    scan_clock_on = 1'b1;
    ring_write(lane_hop(2), MAP_A + 1, 32'h2A5C3);
    ring_read(lane_hop(2), MAP_A + 1, data);
    if (data != 32'h2A5C3)
      fail($sformatf("MAP_B of lane 2 reads %05h in test mode, 2A5C3 expected", data));
    check_control(1'b0, 1'b0);
    ring_idle();
    scan_clock_on = 1'b0;
    #(scan_period);
    scan_ring = 1'b0;
    test_mode = 1'b0;
  endtask

  // Rate and maps go in before traffic, and enable once every slice is locked.
  task automatic bring_up(bit sub, bit with_maps, input logic [19:0] maps [SLICES], int first_mfas);
    power_on();
    write_control(1'b0, sub, 1'b0);
    if (with_maps) begin
      write_maps(maps);
      apply_maps(sub);
    end
    start_traffic(sub, first_mfas);
    wait_all_locked(4000);
    enable_and_predict(sub);
  endtask

  // TESTS
  task automatic test_workload();
    int ticket;
    realtime span;
    set_nominal_cadence();
    set_leads(2, 12, 0);
    bring_up(1'b0, 1'b0, maps_all, 251);
    check_slice_status(1'b1);

    // absent registers, a read-only register and a hop beyond the last node
    ring_post(1'b0, TOP, 5, 32'h00A5C3, EXPECT_ERROR, ticket);
    ring_post(1'b0, lane_hop(2), 7, 32'h3C0001, EXPECT_ERROR, ticket);
    ring_post(1'b1, TOP, STATUS, 32'h000555, EXPECT_ERROR, ticket);
    ring_post(1'b1, lane_hop(0), COMMITTED_A, 32'h000000, EXPECT_ERROR, ticket);
    ring_post(1'b0, 6, 1, 32'h123456, EXPECT_PASS, ticket);
    ring_idle();
    check_committed();

    // The frame after the target carries a FAS pattern in every slice's payload,
    // inside one line word in some slices and across two in others.
    wait_release(1, 4000);
    for (int s = 0; s < SLICES; s++)
      lookalike_at[s][(sb_release_mfas[$] + 1) & 255] = ROW_BYTES + 200 + 29 * s;
    check_target();
    wait_words(2 * FRAME_WORDS + 1, 4000);
    span = sb_frame_time[2] - sb_frame_time[0];
    $display("FIGURE odu_gbps %0.1f", 2.0 * FRAME_WORDS * 1024.0 / span);
    finish_checks(no_errors, 2 * FRAME_WORDS);
  endtask

  // FUNC600 starts with 16 slots in every map, one more than the line carries,
  // so each expander drops its frames with window overflows. The 120-slot map,
  // applied after MFAS 0, is taken up while the expanders wait for the next FAS,
  // long before the next MFAS 0. Every frame from the release on is rebuilt with it.
  task automatic test_func600();
    logic [19:0] maps [SLICES];
    logic [19:0] wide_maps [SLICES];
    logic [19:0] missing;
    int tickets [SLICES];
    int data;
    bit answered;
    bit locked;
    realtime start;
    for (int s = 0; s < SLICES; s++) begin
      maps[s] = sub_map(s, 0);
      line_map[s] = maps[s];
      map_before[s] = maps[s];
      missing = ~maps[s];
      wide_maps[s] = maps[s] | (missing & (~missing + 20'd1));
    end
    rate_sub = 1'b1;
    set_nominal_cadence();
    set_leads(2, 12, 0);
    power_on();
    write_control(1'b0, 1'b1, 1'b0);
    write_maps(wide_maps);
    apply_maps(1'b1);
    start_traffic(1'b1, 250);

    // framer and multiframe lock do not depend on the map
    start = $realtime;
    locked = 1'b0;
    while (!locked) begin
      #(200);
      for (int s = 0; s < SLICES; s++)
        ring_post(1'b0, lane_hop(s / 2), STATUS_A + s % 2, 0, EXPECT_OK, tickets[s]);
      locked = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        ring_wait(tickets[s], data, answered);
        locked &= answered && data[1:0] == 2'b11;
      end
      if (!locked && $realtime - start > 6000.0) begin
        fail("slices not in frame and multiframe lock with 16-slot maps");
        finish_run();
      end
    end
    check_slice_status(1'b1);
    for (int k = 0; k < LANES; k++) begin
      ring_read(lane_hop(k), ERRORS, data);
      if (data[5:0] != 6'h0C)
        fail($sformatf("ERRORS of lane %0d reads %02h with 16-slot maps, window overflows 0C expected", k, data));
    end

    while (frame_number(fas_mfas[0]) < frame_number(3))
      #(20);
    note("120-slot map applied");
    write_maps(maps);
    apply_maps(1'b1);
    #(3 * FRAME_NS);
    for (int k = 0; k < LANES; k++)
      ring_write(lane_hop(k), ERRORS, 32'h3F);
    wait_all_locked(4000);
    enable_and_predict(1'b1);
    wait_release(1, 4000);
    check_target();
    wait_words(FRAME_WORDS + 400, 3000);
    check_control(1'b1, 1'b0);
    finish_checks(no_errors, FRAME_WORDS + 400);
  endtask

  task automatic test_unequipped800();
    logic [19:0] maps [SLICES];
    maps[0] = 20'hFFFFE;
    maps[1] = 20'h7FFFF;
    maps[2] = 20'h00001;
    maps[3] = 20'h00000;
    maps[4] = 20'hAAAAA;
    maps[5] = 20'h55555;
    maps[6] = 20'(prng(RNG_TEST));
    maps[7] = 20'hF0F0F;
    for (int s = 0; s < SLICES; s++)
      map_before[s] = maps[s];
    set_nominal_cadence();
    set_leads(2, 20, 8);
    bring_up(1'b0, 1'b1, maps, 250);
    wait_release(1, 4000);
    check_target();
    wait_words(FRAME_WORDS + 300, 3000);
    finish_checks(no_errors, FRAME_WORDS + 300);
  endtask

  // Slice 5 sends five errored FAS. Enable is set during the fourth, so the slice
  // leaves frame after the arm and before the target frame, and the release must
  // wait until it has found frame and multiframe again. After that release seven
  // slices lose frame to five FAS with one wrong byte each, while slice 6 has four
  // errored frames and stays in frame. Offsets 11 to 15 put the FAS of slices 0 to
  // 6 across two line words. Slice 7 is at offset 2, and its errored frames carry
  // the FAS pattern again at lane 10 of the FAS word, which must not count.
  task automatic test_frame_loss();
    int victim;
    int keeper;
    int status;
    int first_errored;
    int late_errored;
    int expected;
    int tickets [SLICES];
    bit answered;
    victim = 5;
    keeper = 6;
    first_errored = 103;
    set_nominal_cadence();
    set_leads(2, 12);
    for (int s = 0; s < SLICES; s++)
      fas_offset[s] = 11 + s % 5;
    fas_offset[7] = 2;
    power_on();
    write_control(1'b0, 1'b0, 1'b0);
    start_traffic(1'b0, 100);
    for (int f = 0; f < 5; f++)
      fas_bad[victim][(first_errored + f) & 255] = 6'h3F;
    wait_all_locked(4000);

    while (fas_count[victim] < 7)
      #(20);
    #(FRAME_NS / 2);
    note("enable set during the fourth errored frame");
    write_control(1'b1, 1'b0, 1'b0);

    while (fas_count[victim] < 8)
      #(20);
    #(300);
    ring_read(lane_hop(victim / 2), STATUS_A + victim % 2, status);
    if (status[0])
      fail($sformatf("slice %0d still in frame after five errored frames", victim));

    wait_release(1, 9000);
    if (frame_number(sb_release_mfas[0]) < frame_number(first_errored + 9))
      fail($sformatf("release at MFAS %0d, before slice %0d could lock again", sb_release_mfas[0], victim));
    check_target();
    wait_words(300, 3000);

    ring_read(lane_hop(victim / 2), ERRORS, status);
    if (status[5:0] != 6'(1 << (4 + victim % 2)))
      fail($sformatf("ERRORS of lane %0d reads %02h, only the frame loss of slice %0d expected",
                     victim / 2, status, victim));
    ring_write(lane_hop(victim / 2), ERRORS, 32'h3F);

    // loss after the release, one wrong FAS byte per frame
    late_errored = (fas_mfas[0] + 3) & 255;
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < ((s == keeper) ? 4 : 5); f++)
        fas_bad[s][(late_errored + f) & 255] = 6'(1 << ((s + f) % 6));
    for (int f = 0; f < 5; f++)
      lookalike_at[7][(late_errored + f) & 255] = 10 - fas_offset[7];
    note($sformatf("errored FAS from MFAS %0d in every slice, five in all but slice %0d", late_errored, keeper));
    while (fas_mfas[0] != ((late_errored + 4) & 255))
      #(20);
    expect_restart("frame loss after the release", 128);

    #(460);
    for (int s = 0; s < SLICES; s++)
      ring_post(1'b0, lane_hop(s / 2), STATUS_A + s % 2, 0, EXPECT_OK, tickets[s]);
    for (int s = 0; s < SLICES; s++) begin
      ring_wait(tickets[s], status, answered);
      if (answered && status[0] != (s == keeper))
        fail($sformatf("STATUS of slice %0d reads %05h after %0d errored frames", s, status, (s == keeper) ? 4 : 5));
    end

    wait_release(2, 16000);
    check_target();
    wait_words(300, 3000);
    for (int k = 0; k < LANES; k++) begin
      expected = (k == keeper / 2) ? 32'h20 : 32'h30;
      ring_read(lane_hop(k), ERRORS, status);
      if (status[5:0] != 6'(expected))
        fail($sformatf("ERRORS of lane %0d reads %02h, %02h expected after the late frame losses", k, status,
                       expected));
      ring_write(lane_hop(k), ERRORS, 32'h3F);
    end
    finish_checks(no_errors, 300);
  endtask

  // Slice 5 leads slice 0 by about 56 ns. The arm rises before, inside and after
  // the skew window of one frame start.
  task automatic test_skew();
    int leader;
    realtime next_fas;
    real phases [4];
    leader = 5;
    set_nominal_cadence();
    for (int s = 0; s < SLICES; s++) begin
      lead_words[s] = pick(4, 48);
      fas_offset[s] = pick(0, 15);
    end
    lead_words[leader] = 2;
    fas_offset[leader] = 15;
    lead_words[0] = 48;
    fas_offset[0] = 0;
    phases[0] = -40.0;
    phases[1] = 25.0;
    phases[2] = 90.0;
    phases[3] = 580.0;
    power_on();
    write_control(1'b0, 1'b0, 1'b0);
    start_traffic(1'b0, 40);
    wait_all_locked(4000);

    // the enable write reaches the arm about 30 ns after it is posted
    for (int p = 0; p < 4; p++) begin
      next_fas = fas_time[leader] + FRAME_NS;
      while (next_fas < $realtime + 150.0)
        next_fas += FRAME_NS;
      wait_until(next_fas + phases[p] - 30.0);
      note($sformatf("arm %0.0f ns from the leading frame start", phases[p]));
      enable_and_predict(1'b0);
      wait_release(p + 1, 4000);
      check_target();
      wait_words(200, 2000);
      if (p < 3) begin
        expect_restart("enable cleared", 64);
        write_control(1'b0, 1'b0, 1'b0);
        wait_odu_quiet(50, 2000);
      end
    end
    finish_checks(no_errors, 200);
  endtask

  // odu_ready random within the demapper's rule, then one stall long enough to
  // overflow the buffers. The slices run without skew, so every writer reaches
  // its refused write before the arm falls and all eight OVERFLOW bits are set.
  task automatic test_ready_stall();
    int data;
    int ticket;
    set_nominal_cadence();
    for (int s = 0; s < SLICES; s++) begin
      lead_words[s] = 5;
      fas_offset[s] = 9;
    end
    ready_drop_percent = 12;
    bring_up(1'b0, 1'b0, maps_all, 200);
    wait_release(1, 4000);
    check_target();
    wait_words(FRAME_WORDS, 3000);

    note("odu_ready held low for 300 ns");
    expect_restart("overflow", 64);
    ready_stall = 1'b1;
    #(300);
    ready_stall = 1'b0;
    ring_read(TOP, OVERFLOW, data);
    if (data[7:0] != 8'hFF)
      fail($sformatf("OVERFLOW reads %02h after a 300 ns stall, FF expected", data[7:0]));

    // Packets with ones in their data bytes and register address 2 pass the top
    // node, and only a write to OVERFLOW itself may clear it.
    ring_post(1'b0, TOP, OVERFLOW, 32'hFFFFFF, EXPECT_OK, ticket);
    ring_post(1'b1, lane_hop(1), STATUS_A, 32'hFFFFFF, EXPECT_ERROR, ticket);
    ring_post(1'b0, lane_hop(2), STATUS_A, 32'hFFFFFF, EXPECT_OK, ticket);
    ring_idle();
    check_overflow(8'hFF);
    ring_write(TOP, OVERFLOW, 32'hFF);
    check_overflow(8'h00);

    wait_release(2, 5000);
    check_target();
    wait_words(300, 2000);
    finish_checks(no_errors, 300);
  endtask

  // The apply is requested with every slice locked at MFAS 250, so all slices load
  // the new maps at MFAS 0. A second request at MFAS 252 waits for MFAS 2, and a map
  // write meanwhile is refused.
  task automatic test_map_change();
    logic [19:0] old_maps [SLICES];
    logic [19:0] new_maps [SLICES];
    int data;
    for (int s = 0; s < SLICES; s++) begin
      old_maps[s] = MAP_ALL ^ (20'h00011 << s);
      new_maps[s] = MAP_ALL ^ (20'h80300 >> s);
      map_before[s] = old_maps[s];
      map_after[s] = new_maps[s];
    end
    set_nominal_cadence();
    set_leads(2, 12);
    power_on();
    write_control(1'b0, 1'b0, 1'b0);
    write_maps(old_maps);
    apply_maps(1'b0);
    start_traffic(1'b0, 246);
    write_maps(new_maps);
    check_committed();

    // From an unknown start state a slice may lock a frame later, so traffic
    // starts early and the request waits for MFAS 250.
    wait_all_locked(5000);
    for (int s = 0; s < SLICES; s++)
      while (frame_number(fas_mfas[s]) < frame_number(250))
        #(20);
    for (int s = 0; s < SLICES; s++)
      if (fas_mfas[s] != 250)
        fail($sformatf("bench: slice %0d at MFAS %0d when the apply is requested", s, fas_mfas[s]));
    enable_and_predict(1'b0, 1'b1);
    wait_apply_done(600);
    for (int s = 0; s < SLICES; s++)
      committed[s] = new_maps[s];
    check_committed();
    map_switch_frame = frame_number(0);

    wait_release(1, 4000);
    check_target();
    while (fas_mfas[0] != 252)
      #(20);
    note("second apply requested at MFAS 252");
    write_control(1'b1, 1'b0, 1'b1);
    write_control(1'b1, 1'b0, 1'b1);
    check_control(1'b0, 1'b1);
    ring_read(TOP, STATUS, data);
    if (!data[10])
      fail($sformatf("STATUS %03h while an apply waits", data));
    ring_write(lane_hop(1), MAP_A, 32'h12345, EXPECT_REJECT);
    ring_write(lane_hop(3), MAP_A + 1, 32'h54321, EXPECT_REJECT);
    check_staged();

    while (!(sb_running && sb_mfas == 0 && sb_word > 400))
      #(20);
    finish_checks(no_errors, 400);
  endtask

  // Lane resets land across the apply handshake, then three land in mid-traffic, and one
  // right after the last slice's FAS word. Then lane resets are swept across the release.
  // The slices keep their committed maps.
  task automatic test_reset_lane();
    logic [19:0] maps_a [SLICES];
    logic [19:0] maps_b [SLICES];
    int ticket;
    int data;
    int gap;
    bit answered;
    int laggard;
    int first;
    real flag_delay;
    for (int s = 0; s < SLICES; s++) begin
      maps_a[s] = MAP_ALL ^ (20'h00401 << s);
      maps_b[s] = MAP_ALL ^ (20'h10002 << (s % 3));
    end
    set_nominal_cadence();
    set_leads(2, 12);

    // The last slice has its FAS at lane 0, so word 0 of its frame needs no later line word
    // and leaves the partition a fixed number of cycles after the FAS word.
    laggard = pick(0, SLICES - 1);
    lead_words[laggard] = 20;
    fas_offset[laggard] = 0;
    power_on();
    write_control(1'b0, 1'b0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      write_maps((i % 2 == 0) ? maps_b : maps_a);
      ring_post(1'b1, TOP, CONTROL, 32'h4, EXPECT_OK, ticket);
      wait_sop(ticket);
      wait_until(ring_sop_time[ticket] + 20.0 + 7.3 * i);
      pulse_lane_reset();
      ring_wait(ticket, data, answered);
      wait_apply_done(1000);
      for (int s = 0; s < SLICES; s++)
        committed[s] = staged[s];
      check_committed();
    end
    for (int s = 0; s < SLICES; s++)
      map_before[s] = maps_a[s];

    start_traffic(1'b0, 30);
    wait_all_locked(4000);
    enable_and_predict(1'b0);
    wait_release(1, 4000);
    check_target();
    wait_words(400, 2000);

    #(0.173 * pick(0, 5));
    note("rst_lane_n asserted in mid-traffic");
    expect_restart("lane reset", 16);
    pulse_lane_reset();
    gap = pick(2, 9);
    #(gap * lf_period + 0.29);
    note($sformatf("rst_lane_n asserted %0d lane cycles after the first reset", gap));
    pulse_lane_reset();
    check_target_restarted();
    wait_release(2, 7000);
    check_target();
    wait_words(300, 2000);

    note("rst_lane_n asserted once more in mid-traffic");
    expect_restart("lane reset", 16);
    pulse_lane_reset();
    check_target_restarted();
    wait_release(3, 7000);
    check_target();

    // release moment for the sweep
    if (sb_release_fas < 0)
      fail("bench: no FAS time for the frame of release 3");
    flag_delay = sb_release_offer - sb_release_fas - 5.0 * core_period;
    note($sformatf("release 3: last align flag about %0.2f ns after the last FAS word", flag_delay));
    wait_words(300, 2000);
    check_committed();

    // FRAME SEARCH AFTER A LANE RESET
    // The reset starts with the last slice's FAS word, so every slice's next FAS is its first.
    first = (fas_mfas[laggard] + 2) & 255;
    note($sformatf("rst_lane_n asserted with the FAS word of slice %0d, MFAS %0d", laggard, (first - 1) & 255));
    mark_errored(first + 2, 4, 6'h3F);
    reset_after_fas = laggard;
    while (reset_after_fas >= 0)
      #(0.5);
    expect_restart("lane reset", 16);
    while (!rst_lane_n)
      #(0.5);
    check_frame_search(first, "the lane reset");

    // LANE RESET ACROSS THE RELEASE
    sweep_release(flag_delay);
    wait_release(sb_releases + 1, 8 * FRAME_NS);
    check_target();
    wait_words(300, 2000);
    check_committed();
    finish_checks(no_errors, 300);
  endtask

  // The last align flag reaches the core flag_delay after the last FAS word. That delay comes
  // from a release whose word 0 reached the port 4.5 core cycles after the core first sampled
  // the flag, which rose up to a cycle earlier. The window is half a core cycle wider than
  // 4 cycles on each side to cover that. The core's phase against the lane edges differs at
  // every point, so two points in one lane cycle are two trials of the one-cycle fault window.
  localparam int  SWEEP_POINTS = 23;
  localparam real SWEEP_STEP = 0.4444;          // half a lane cycle in FUNC800

  task automatic sweep_release(real flag_delay);
    int      target;
    int      taken [SWEEP_POINTS];
    real     offset;
    realtime moment;
    ready_drop_percent = 10;
    for (int k = 0; k < SWEEP_POINTS; k++) begin
      offset = SWEEP_STEP * (k - SWEEP_POINTS / 2);

      // new lock, arm and target
      wait_armed(8 * FRAME_NS, target);
      for (int s = 0; s < SLICES; s++)
        if (fas_mfas[s] == target[7:0])
          fail($sformatf("bench: slice %0d started target frame %0d before TARGET was read", s, target[7:0]));
      wait_all_fas(target[7:0], 2.5 * FRAME_NS);
      moment = last_fas_time(target[7:0]) + flag_delay + offset;
      if (moment < $realtime)
        fail($sformatf("bench: sweep point %0d comes %0.2f ns late", k, $realtime - moment));

      // minimum lane reset at the offset
      sweep_target = target[7:0];
      sweep_words = 0;
      wait_until(moment);
      rst_lane_n = 1'b0;
      #(RESET_CYCLES * lf_period);
      rst_lane_n = 1'b1;
      check_target_restarted();
      expect_restart("lane reset across the release", 0);
      taken[k] = sweep_words;
      note($sformatf("rst_lane_n %0.2f ns from the last align flag of target %0d, %0d ODU words taken", offset,
                     target[7:0], sweep_words));
    end
    sweep_target = -1;
    if (taken[0] != 0 || taken[SWEEP_POINTS - 1] == 0)
      fail("bench: the lane reset sweep does not reach from before the release to after it");
  endtask

  // The target restarts with the lane domain, so until the next arm TARGET reads
  // its reset value, or 2 if the arm was still high as the reset ended and the
  // target was taken again with no MFAS seen since.
  task automatic check_target_restarted();
    int data;
    #(100);
    ring_read(TOP, TARGET, data);
    note($sformatf("TARGET reads %0d after the lane reset", data));
    if (data != 0 && data != 2)
      fail($sformatf("TARGET reads %0d after the lane reset, 0 or 2 expected", data));
  endtask

  // One core reset in mid-traffic, then more at growing gaps while the new arm and
  // the flags cross between the core and lane sides.
  task automatic test_reset_core();
    int gap;
    set_nominal_cadence();
    set_leads(2, 12);
    ready_drop_percent = 5;
    bring_up(1'b0, 1'b0, maps_all, 10);
    wait_release(1, 4000);
    check_target();
    wait_words(400, 2000);

    #(0.211 * pick(0, 4));
    note("rst_core_n asserted in mid-traffic");
    expect_restart("core reset", 0);
    pulse_core_reset();
    for (int j = 0; j < 4; j++) begin
      gap = 2 + 3 * j + seed % 3;
      #(gap * core_period + 0.31);
      note($sformatf("rst_core_n asserted %0d core cycles after the last reset", gap));
      pulse_core_reset();
    end
    wait_release(2, 5000);
    check_target();
    wait_words(300, 2000);
    finish_checks(no_errors, 300);
  endtask

  // Ring resets cut packets at successive ring cycles and land in the apply
  // handshake. Traffic and configuration go on untouched.
  task automatic test_reset_ring();
    logic [19:0] maps [SLICES];
    logic [19:0] next_maps [SLICES];
    int ticket;
    for (int s = 0; s < SLICES; s++) begin
      maps[s] = MAP_ALL ^ (20'h00100 << (s % 4));
      map_before[s] = maps[s];
    end
    set_nominal_cadence();
    set_leads(2, 12);
    bring_up(1'b0, 1'b1, maps, 60);
    wait_release(1, 4000);
    check_target();
    wait_words(200, 2000);

    for (int i = 0; i < 6; i++) begin
      ring_post(1'b0, lane_hop(i % 4), MAP_A, 0, EXPECT_LOSSY, ticket);
      wait_sop(ticket);
      wait_until(ring_sop_time[ticket] + 5.0 * i + 1.3 + 0.4 * i);
      note($sformatf("rst_ring_n asserted %0d ring cycles into a packet", i));
      pulse_ring_reset();
      ring_idle();
      check_control(1'b0, 1'b0);
      check_staged();
    end

    // The staged maps change, but MFAS 0 comes after the end of the run, so the
    // traffic keeps the old maps.
    for (int i = 0; i < 3; i++) begin
      for (int s = 0; s < SLICES; s++)
        next_maps[s] = MAP_ALL ^ (20'h00003 << (s + i));
      write_maps(next_maps);
      ring_post(1'b1, TOP, CONTROL, 32'h6, EXPECT_LOSSY, ticket);
      wait_sop(ticket);
      wait_until(ring_sop_time[ticket] + 30.0 + 12.0 * i);
      note($sformatf("rst_ring_n asserted %0.0f ns after an apply request", 30.0 + 12.0 * i));
      pulse_ring_reset();
      ring_idle();
      wait_apply_done(1000);
      for (int s = 0; s < SLICES; s++)
        committed[s] = staged[s];
      check_committed();
    end

    wait_words(int'(sb_release_words) + 300, 2000);
    if (sb_releases != 1)
      fail("ring resets caused a new release");
    finish_checks(no_errors, 300);
  endtask

  // The framers first find frame from the power-up state, with applied maps and only two
  // good FAS. A short test-mode check of the ring follows. Then, from a random state in
  // FUNC600, all three resets go low together for the minimum length of the
  // configuration reset. Defaults are read back and traffic starts again in FUNC800.
  task automatic test_reset_all();
    logic [19:0] maps [SLICES];
    logic [19:0] start_maps [SLICES];
    int ticket;
    int data;
    int first;
    for (int s = 0; s < SLICES; s++) begin
      maps[s] = sub_map(s, pick(0, 7));
      line_map[s] = maps[s];
    end
    power_on();

    // FRAME SEARCH FROM POWER-UP
    for (int s = 0; s < SLICES; s++)
      start_maps[s] = MAP_ALL ^ (20'h00005 << (2 * s));
    write_control(1'b0, 1'b0, 1'b0);
    write_maps(start_maps);
    apply_maps(1'b0);
    set_nominal_cadence();
    set_leads(2, 12);
    first = pick(0, 255);
    mark_errored(first + 2, 4, 6'h3F);
    start_traffic(1'b0, first);
    check_frame_search(first, "power-up");
    traffic_on = 1'b0;
    mark_errored(first + 2, 4, 6'h00);

    scan_capture_check();
    power_on();
    write_control(1'b0, 1'b1, 1'b0);
    write_maps(maps);
    apply_maps(1'b1);
    write_control(1'b1, 1'b1, 1'b0);
    rate_sub = 1'b1;
    cadence_mode = CADENCE_RANDOM;
    cadence_ratio = 0.70;
    ready_drop_percent = 20;
    set_leads(1, 30);
    start_traffic(1'b1, pick(0, 255));
    #(200.0 + pick(0, 200));
    ring_post(1'b1, lane_hop(pick(0, 3)), MAP_A, int'(prng(RNG_TEST) & 32'hFFFFF), EXPECT_LOSSY, ticket);
    ring_post(1'b0, TOP, STATUS, 0, EXPECT_LOSSY, ticket);
    #(pick(1, 9) * 1.37);

    note("all resets asserted");
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    traffic_on = 1'b0;
    rate_sub = 1'b0;
    ring_reset_count = cycles_for(CONFIG_RESET_NS, ring_period);
    core_reset_count = cycles_for(CONFIG_RESET_NS, core_period);
    lane_reset_count = cycles_for(CONFIG_RESET_NS, lf_period);
    post_after_ring_reset();
    while (!rst_ring_n || !rst_core_n || !rst_lane_n)
      #(0.1);
    ring_idle();

    cfg_enable = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      staged[s] = MAP_ALL;
      committed[s] = MAP_ALL;
      map_before[s] = MAP_ALL;
    end
    check_control(1'b0, 1'b0);
    ring_read(TOP, STATUS, data);
    if (data[10:0] != 11'd0)
      fail($sformatf("STATUS reads %03h after the reset", data));
    ring_read(TOP, TARGET, data);
    if (data != 0)
      fail($sformatf("TARGET reads %0d after the reset", data));
    check_staged();
    check_committed();
    check_overflow(8'h00);
    check_errors(no_errors);

    ready_drop_percent = 0;
    set_nominal_cadence();
    set_leads(2, 12);
    start_traffic(1'b0, pick(0, 255));
    wait_all_locked(4000);
    enable_and_predict(1'b0);
    wait_release(1, 4000);
    check_target();
    wait_words(300, 2000);
    finish_checks(no_errors, 300);
  endtask

  // FUNC800 in 3-in-4 bursts with 57 ns skew, then a rate switch with the lane
  // held in reset, then FUNC600 at 3 valid words in every 4 cycles.
  task automatic test_cadence();
    logic [19:0] maps [SLICES];
    cadence_mode = CADENCE_BURST;
    cadence_burst = 6;
    for (int s = 0; s < SLICES; s++) begin
      lead_words[s] = pick(3, 41);
      fas_offset[s] = pick(0, 15);
    end
    lead_words[3] = 2;
    lead_words[6] = 42;
    power_on();
    write_control(1'b0, 1'b0, 1'b0);
    start_traffic(1'b0, 120);
    wait_all_locked(4000);
    enable_and_predict(1'b0);
    wait_release(1, 4000);
    check_target();
    wait_words(700, 2000);

    note("rate switch to FUNC600");
    expect_restart("rate switch", 64);
    write_control(1'b0, 1'b0, 1'b0);
    traffic_on = 1'b0;
    rst_lane_n = 1'b0;
    write_control(1'b0, 1'b1, 1'b0);
    rate_sub = 1'b1;
    lane_reset_count = RESET_CYCLES;
    while (!rst_lane_n)
      #(0.1);
    for (int s = 0; s < SLICES; s++) begin
      maps[s] = sub_map(s, 3);
      line_map[s] = maps[s];
      map_before[s] = maps[s];
    end
    write_maps(maps);
    apply_maps(1'b1);

    cadence_mode = CADENCE_MAX;
    for (int s = 0; s < SLICES; s++) begin
      lead_words[s] = pick(3, 37);
      fas_offset[s] = (8 + 5 * s) % 16;
    end
    lead_words[1] = 2;
    lead_words[4] = 38;
    start_traffic(1'b1, 7);
    wait_all_locked(4000);
    enable_and_predict(1'b1);
    wait_release(2, 4000);
    check_target();
    wait_words(400, 2000);
    finish_checks(no_errors, 400);
  endtask

  // MAIN
  string test = "workload";
  int    seed = 1;
  real   limit_ns = 20000.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", lf_period));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int i = 0; i < test.len(); i++)
      seed = seed * 31 + int'(test[i]);
    seed = seed & 32'h7FFFFFFF;
    for (int i = 0; i < 3; i++)
      prng_state[i] = {32'(seed) ^ 32'h6A09E667, 32'(i + 1) * 32'h9E3779B9} | 64'h1;
    for (int i = 0; i < 3; i++)
      void'(prng(i));
    build_keystream();
    for (int s = 0; s < SLICES; s++) begin
      maps_all[s] = MAP_ALL;
      staged[s] = MAP_ALL;
      committed[s] = MAP_ALL;
      map_before[s] = MAP_ALL;
      map_after[s] = MAP_ALL;
      line_map[s] = MAP_ALL;
      for (int m = 0; m < 256; m++) begin
        fas_bad[s][m] = 6'd0;
        lookalike_at[s][m] = -1;
      end
    end
    for (int k = 0; k < LANES; k++) begin
      no_errors[k] = '0;
      fs_phase[k] = 0;
    end

    // the line clocks and the core clock start at seed-dependent phases
    fork
      run_clock(0, lf_period, 0.100 + 0.013 * (seed % 31));
      run_clock(1, ls_period, 0.270 + 0.017 * (seed % 29));
      run_clock(2, core_period, 0.410 + 0.011 * (seed % 37));
      run_clock(3, ring_period, 1.300);
    join_none

    case (test)
      "workload":      limit_ns = 10000.0;
      "func600":       limit_ns = 24000.0;
      "unequipped800": limit_ns = 10000.0;
      "frame_loss":    limit_ns = 36000.0;
      "skew":          limit_ns = 22000.0;
      "ready_stall":   limit_ns = 13000.0;
      "map_change":    limit_ns = 15000.0;
      "reset_lane":    limit_ns = 200000.0;
      "reset_core":    limit_ns = 12000.0;
      "reset_ring":    limit_ns = 14000.0;
      "reset_all":     limit_ns = 16000.0;
      "cadence":       limit_ns = 17000.0;
      default:         limit_ns = 1000.0;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: %s still running at %0.0f ns", test, limit_ns));
        finish_run();
      end
    join_none

    note($sformatf("test %s seed %0d line clock %0.4f ns", test, seed, lf_period));
    case (test)
      "workload":      test_workload();
      "func600":       test_func600();
      "unequipped800": test_unequipped800();
      "frame_loss":    test_frame_loss();
      "skew":          test_skew();
      "ready_stall":   test_ready_stall();
      "map_change":    test_map_change();
      "reset_lane":    test_reset_lane();
      "reset_core":    test_reset_core();
      "reset_ring":    test_reset_ring();
      "reset_all":     test_reset_all();
      "cadence":       test_cadence();
      default:         fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
