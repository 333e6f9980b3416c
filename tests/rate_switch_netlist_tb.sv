`timescale 1ns/1fs

// MUX OUTPUT PROBES
// Each mux output is the output pin of its u_out_nand in the final netlists.
`define MUX_TOP dut.\u_lane_clk_mux/u_out_nand .Y
`define MUX_LANE(k) dut.u_lane``k.\u_lane_clk_mux/u_out_nand .Y
`define LF_ENABLE(k) dut.u_lane``k.\u_lane_clk_mux/lf_enable

module rate_switch_netlist_tb;

  localparam int SLICES        = 8;
  localparam int LANES         = 4;
  localparam int MUXES         = 5;
  localparam int ROW_BYTES     = 3824;
  localparam int FRAME_BYTES   = 4 * ROW_BYTES;
  localparam int WORDS_800     = 956;
  localparam int WORDS_600     = 720;
  localparam int KEY_START     = 7;
  localparam int PAYLOAD_FIRST = 17;
  localparam int PAYLOAD_LAST  = 3816;

  localparam real LF_PERIOD   = 0.8889;
  localparam real LS_PERIOD   = 1.1111;
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;

  // Segments of the pulse figures
  localparam int STEADY_800    = 0;
  localparam int STEADY_600    = 1;
  localparam int SWITCH_TO_600 = 2;
  localparam int SWITCH_TO_800 = 3;

  // DUT PORTS
  logic          ck_lf = 1'b0;
  logic          ck_ls = 1'b0;
  logic          ck_core = 1'b0;
  logic          ck_ring = 1'b0;
  logic          rst_lane_n = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_ring_n = 1'b0;
  logic [1023:0] line_data = '0;
  logic [3:0]    line_valid = '0;
  logic [3:0]    line_fs = '0;
  logic [7:0]    ring_in_data = '0;
  logic          ring_in_sop = 1'b0;
  logic [19:0]   scan_out;
  logic [1023:0] odu_data;
  logic          odu_valid;
  logic [7:0]    odu_fs;
  logic [7:0]    odu_mfs;
  logic [7:0]    ring_out_data;
  logic          ring_out_sop;

  frm_top dut (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_core       (ck_core),
    .ck_ring       (ck_ring),
    .ck_scan       (1'b0),
    .rst_lane_n    (rst_lane_n),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .line_data     (line_data),
    .line_valid    (line_valid),
    .line_fs       (line_fs),
    .odu_data      (odu_data),
    .odu_valid     (odu_valid),
    .odu_ready     (1'b1),
    .odu_fs        (odu_fs),
    .odu_mfs       (odu_mfs),
    .ring_in_data  (ring_in_data),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (ring_out_data),
    .ring_out_sop  (ring_out_sop)
  );

  // OPTIONS
  real min_pulse_ps = 444.0;
  int  switches = 8;                // each way
  int  first_switch = 1;
  int  line_delay_ps = 200;
  int  timeout_us = 400;
  real lock_limit_ns = 0.0;         // 0 gives five frame periods
  int  glitch_mux = -1;
  int  bad_fas_slice = -1;

  initial begin
    void'($value$plusargs("min_pulse_ps=%f", min_pulse_ps));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("first_switch=%d", first_switch));
    void'($value$plusargs("lock_limit_ns=%f", lock_limit_ns));
    void'($value$plusargs("line_delay_ps=%d", line_delay_ps));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("glitch_mux=%d", glitch_mux));
    void'($value$plusargs("bad_fas_slice=%d", bad_fas_slice));
  end

  // SDF
  // The top's cells and each partition's cells come in a file of their own, annotated at time 0.
  initial begin : sdf
    string prefix;
    string file;
    if ($value$plusargs("sdf=%s", prefix)) begin
      $display("SDF %s_*.sdf", prefix);
      file = {prefix, "_top.sdf"};
      $sdf_annotate(file, dut);
      file = {prefix, "_u_lane0.sdf"};
      $sdf_annotate(file, dut.u_lane0);
      file = {prefix, "_u_lane1.sdf"};
      $sdf_annotate(file, dut.u_lane1);
      file = {prefix, "_u_lane2.sdf"};
      $sdf_annotate(file, dut.u_lane2);
      file = {prefix, "_u_lane3.sdf"};
      $sdf_annotate(file, dut.u_lane3);
      $display("SDF annotated");
      $fflush();
    end
  end

  // CLOCKS
  // Edges are placed at absolute times, so rounding never accumulates.
  initial begin : lf_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.1 + edges * LF_PERIOD / 2.0 - $realtime);
      ck_lf = ~ck_lf;
      edges++;
    end
  end

  initial begin : ls_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.237 + edges * LS_PERIOD / 2.0 - $realtime);
      ck_ls = ~ck_ls;
      edges++;
    end
  end

  initial begin : core_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.31 + edges * CORE_PERIOD / 2.0 - $realtime);
      ck_core = ~ck_core;
      edges++;
    end
  end

  initial begin : ring_gen
    longint edges;
    edges = 0;
    forever begin
      #(1.13 + edges * RING_PERIOD / 2.0 - $realtime);
      ck_ring = ~ck_ring;
      edges++;
    end
  end

  // RESULT
  int errors = 0;
  int switches_done = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
    $fflush();
  endtask

  task automatic stop(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic finish_run();
    report_pulses();
    $display("FIGURE switches %0d", switches_done);
    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    stop($sformatf("time-out after %0d us", timeout_us));
  end

  // Progress lines let a long run be followed and timed from its log.
  initial begin : progress
    forever begin
      #(1000.0);
      $display("PROGRESS %0.0f ns, %0d switches done", $realtime, switches_done);
      $fflush();
    end
  end

  // INSERTION
  // The delay from a CK_LF rise at the port to the next rise at each mux output in FUNC800 shows that
  // the SDF delays were annotated, as a zero-delay netlist gives none.
  real lf_rise = 0.0;
  real insertion_min [MUXES];
  real insertion_max [MUXES];

  always @(posedge ck_lf) lf_rise = $realtime;

  initial begin
    for (int m = 0; m < MUXES; m++) begin
      insertion_min[m] = 1.0e9;
      insertion_max[m] = 0.0;
    end
  end

  task automatic record_insertion(input int m, input real delay);
    if (delay < insertion_min[m]) insertion_min[m] = delay;
    if (delay > insertion_max[m]) insertion_max[m] = delay;
  endtask

  // PULSE MONITOR
  // Every edge at a mux output closes a pulse. A pulse under the limit is counted and the run goes on,
  // so that every switch is measured; an unknown level after reset stops the run.
  wire [MUXES-1:0] mux_clock = {`MUX_LANE(3), `MUX_LANE(2), `MUX_LANE(1), `MUX_LANE(0), `MUX_TOP};

  string mux_name [MUXES] = '{"top", "lane0", "lane1", "lane2", "lane3"};
  logic [MUXES-1:0] mux_last = '0;
  real  edge_time [MUXES];
  real  rise_time [MUXES];
  real  rise_before [MUXES];
  bit   edge_seen [MUXES];
  bit   watching = 1'b0;
  int   segment = STEADY_800;
  real  min_high [MUXES][4];
  real  min_low [MUXES][4];
  real  max_high [MUXES][4];
  real  max_low [MUXES][4];
  int   pulse_count [MUXES][4];
  real  parked_low [MUXES];
  real  gap_min [MUXES][4];
  real  gap_max [MUXES][4];
  int   short_count [MUXES][2];
  real  shortest [MUXES][2];

  initial begin
    for (int m = 0; m < MUXES; m++) begin
      edge_seen[m] = 1'b0;
      rise_time[m] = 0.0;
      rise_before[m] = 0.0;
      parked_low[m] = 0.0;
      for (int g = 0; g < 4; g++) begin
        min_high[m][g] = 1.0e9;
        min_low[m][g] = 1.0e9;
        max_high[m][g] = 0.0;
        max_low[m][g] = 0.0;
        pulse_count[m][g] = 0;
        gap_min[m][g] = 1.0e9;
        gap_max[m][g] = 0.0;
      end
      short_count[m][0] = 0;
      short_count[m][1] = 0;
      shortest[m][0] = 1.0e9;
      shortest[m][1] = 1.0e9;
    end
  end

  always @(mux_clock) begin
    for (int m = 0; m < MUXES; m++) begin
      if (mux_clock[m] !== mux_last[m]) begin
        if (watching) begin
          if (mux_clock[m] !== 1'b0 && mux_clock[m] !== 1'b1) begin
            stop($sformatf("mux %s output is %b", mux_name[m], mux_clock[m]));
          end
          if (edge_seen[m]) record_pulse(m, mux_clock[m], ($realtime - edge_time[m]) * 1000.0);
          edge_seen[m] = 1'b1;
        end
        if (mux_clock[m] === 1'b1) begin
          rise_before[m] = rise_time[m];
          rise_time[m] = $realtime;
          if (watching && segment == STEADY_800) record_insertion(m, ($realtime - lf_rise) * 1000.0);
        end
        edge_time[m] = $realtime;
      end
    end
    mux_last = mux_clock;
  end

  // A rising edge ends a low pulse and a falling edge a high one.
  task automatic record_pulse(input int m, input logic level, input real width);
    bit high;
    high = level !== 1'b1;
    pulse_count[m][segment]++;
    if (high) begin
      if (width < min_high[m][segment]) min_high[m][segment] = width;
      if (width > max_high[m][segment]) max_high[m][segment] = width;
    end else begin
      if (width < min_low[m][segment]) min_low[m][segment] = width;
      if (width > max_low[m][segment]) max_low[m][segment] = width;
      if (width > parked_low[m]) parked_low[m] = width;
    end
    // The first three short pulses of each output and phase are printed, and then every one that is
    // shorter than all before by 0.5 ps or more.
    if (width < min_pulse_ps) begin
      short_count[m][high ? 0 : 1]++;
      if (short_count[m][high ? 0 : 1] <= 3 || width < shortest[m][high ? 0 : 1] - 0.5) begin
        fail($sformatf("mux %s %s pulse of %0.3f ps, limit %0.1f ps", mux_name[m], high ? "high" : "low", width,
                       min_pulse_ps));
      end else begin
        errors++;
      end
    end
    if (width < shortest[m][high ? 0 : 1]) shortest[m][high ? 0 : 1] = width;
  endtask

  // The longest low pulse of a switch window is the time the mux is parked.
  task automatic open_switch_window(input int direction);
    for (int m = 0; m < MUXES; m++) parked_low[m] = 0.0;
    segment = direction;
  endtask

  task automatic close_switch_window(input int steady);
    for (int m = 0; m < MUXES; m++) begin
      if (parked_low[m] < gap_min[m][segment]) gap_min[m][segment] = parked_low[m];
      if (parked_low[m] > gap_max[m][segment]) gap_max[m][segment] = parked_low[m];
    end
    segment = steady;
  endtask

  task automatic report_pulses();
    string names [4];
    real   lowest [MUXES][2];
    names = '{"steady_800", "steady_600", "switch_800_to_600", "switch_600_to_800"};
    for (int m = 0; m < MUXES; m++) begin
      lowest[m][0] = 1.0e9;
      lowest[m][1] = 1.0e9;
    end
    for (int g = 0; g < 4; g++) begin
      for (int m = 0; m < MUXES; m++) begin
        if (pulse_count[m][g] == 0) continue;
        if (min_high[m][g] < lowest[m][0]) lowest[m][0] = min_high[m][g];
        if (min_low[m][g] < lowest[m][1]) lowest[m][1] = min_low[m][g];
        if (g < 2) begin
          $display("PULSE %-17s mux %-5s pulses %7d  high %8.3f to %8.3f ps  low %8.3f to %8.3f ps", names[g],
                   mux_name[m], pulse_count[m][g], min_high[m][g], max_high[m][g], min_low[m][g], max_low[m][g]);
        end else begin
          $display("PULSE %-17s mux %-5s pulses %7d  min high %8.3f ps  min low %8.3f ps  parked low %0.0f to %0.0f ps",
                   names[g], mux_name[m], pulse_count[m][g], min_high[m][g], min_low[m][g], gap_min[m][g],
                   gap_max[m][g]);
        end
      end
    end
    for (int m = 0; m < MUXES; m++) begin
      $display("FIGURE min_high_ps_%s %0.3f", mux_name[m], lowest[m][0]);
      $display("FIGURE min_low_ps_%s %0.3f", mux_name[m], lowest[m][1]);
      $display("FIGURE short_pulses_%s %0d", mux_name[m], short_count[m][0] + short_count[m][1]);
      $display("FIGURE insertion_ps_%s %0.3f %0.3f", mux_name[m], insertion_min[m], insertion_max[m]);
    end
  endtask

  // The last full period at each mux output must be the selected clock's.
  task automatic check_mux_period(input bit to_600);
    real expected;
    real period;
    expected = to_600 ? 1111.1 : 888.9;
    for (int m = 0; m < MUXES; m++) begin
      period = (rise_time[m] - rise_before[m]) * 1000.0;
      if (period < expected - 2.0 || period > expected + 2.0) begin
        fail($sformatf("mux %s period %0.1f ps, expected %0.1f ps", mux_name[m], period, expected));
      end
    end
  endtask

  // FORCED SHORT PULSE
  // The self-test drops one partition mux's CK_LF enable 150 ps into a high phase, as an enable that
  // arrived a phase late would, and the pulse monitor must report the short pulse.
  task automatic glitch(input int k);
    @(posedge mux_clock[k + 1]);
    #(0.15);
    case (k)
      0: force `LF_ENABLE(0) = 1'b0;
      1: force `LF_ENABLE(1) = 1'b0;
      2: force `LF_ENABLE(2) = 1'b0;
      default: force `LF_ENABLE(3) = 1'b0;
    endcase
    #(2.0);
    case (k)
      0: release `LF_ENABLE(0) ;
      1: release `LF_ENABLE(1) ;
      2: release `LF_ENABLE(2) ;
      default: release `LF_ENABLE(3) ;
    endcase
    $display("GLITCH mux lane%0d enable dropped for 2 ns", k);
  endtask

  // FRAME CONTENT
  // Slice s carries bytes from content() before scrambling. Slice streams start
  // at different byte lanes, some with FAS across a word boundary.
  int lead [SLICES] = '{3, 12, 27, 45, 14, 61, 0, 38};

  logic [7:0]   keystream [FRAME_BYTES];
  logic [127:0] line_table [2][SLICES][WORDS_800];
  logic [19:0]  slot_map [2][SLICES];
  int           mfas_word [SLICES];
  int           mfas_lane [SLICES];

  function automatic logic [7:0] content(input int s, input int row, input int column);
    if (row == 0 && column <= 3) return s == bad_fas_slice ? 8'h00 : 8'hf6;
    if (row == 0 && column <= 6) return 8'h28;
    if (row == 0 && column == 7) return 8'h00;
    return 8'(column * 7 + row * 61 + s * 29 + 1);
  endfunction

  function automatic bit equipped(input logic [19:0] map, input int column);
    if (column < PAYLOAD_FIRST || column > PAYLOAD_LAST) return 1'b1;
    return map[(column - PAYLOAD_FIRST) % 20];
  endfunction

  task automatic build_tables();
    logic [15:0] state;
    logic [7:0]  value;
    logic [7:0]  frame [FRAME_BYTES];
    int          length;
    int          words;
    int          index;

    state = 16'hffff;
    for (int i = 0; i < FRAME_BYTES; i++) begin
      value = 8'd0;
      for (int b = 0; b < 8; b++) begin
        value = {value[6:0], state[15]};
        state = {state[14:0], state[15] ^ state[11] ^ state[2] ^ state[0]};
      end
      keystream[i] = value;
    end

    for (int s = 0; s < SLICES; s++) begin
      slot_map[0][s] = 20'hfffff;
      slot_map[1][s] = 20'hfffff & ~(20'h11111 << (s % 4));
      mfas_word[s] = (lead[s] + 6) / 16;
      mfas_lane[s] = (lead[s] + 6) % 16;

      // FUNC600 leaves out unequipped slot bytes and adds 6 pad bytes a row.
      for (int rate = 0; rate < 2; rate++) begin
        length = 0;
        for (int row = 0; row < 4; row++) begin
          for (int column = 1; column <= ROW_BYTES; column++) begin
            if (rate == 0 || equipped(slot_map[rate][s], column)) begin
              frame[length] = content(s, row, column);
              length++;
            end
          end
          if (rate == 1) begin
            for (int pad = 0; pad < 6; pad++) begin
              frame[length] = 8'h00;
              length++;
            end
          end
        end
        for (int i = KEY_START; i < length; i++) begin
          frame[i] = frame[i] ^ keystream[i - KEY_START];
        end

        words = length / 16;
        for (int w = 0; w < words; w++) begin
          for (int j = 0; j < 16; j++) begin
            index = (w * 16 + j - lead[s] + length) % length;
            line_table[rate][s][w][8 * j +: 8] = frame[index];
          end
        end
      end
    end
  endtask

  // LINE TRAFFIC
  // Each partition sends 3 words in 4 cycles, its idle cycle at its own phase. Its words change a fixed
  // time after the rising edge at its own mux output, which stands in for the decoder's clock at the
  // partition's line registers (the port budget is taken from that arrival).
  bit rate_600 = 1'b0;
  bit traffic_on = 1'b0;
  int fs_phase = 0;
  int first_mfas = 0;
  int word_pointer [LANES];
  int period_count [LANES];
  int cadence [LANES];

  task automatic start_traffic(input int start_word, input int phase, input int mfas);
    fs_phase = phase;
    first_mfas = mfas;
    for (int k = 0; k < LANES; k++) begin
      word_pointer[k] = start_word;
      period_count[k] = 0;
      cadence[k] = k;
    end
    traffic_on = 1'b1;
  endtask

  task automatic drive_lane(input int k);
    logic [127:0] word;
    int           words;
    int           s;
    #(line_delay_ps / 1000.0);
    words = rate_600 ? WORDS_600 : WORDS_800;
    if (traffic_on && cadence[k] != 3) begin
      for (int half = 0; half < 2; half++) begin
        s = 2 * k + half;
        word = line_table[rate_600][s][word_pointer[k]];
        if (word_pointer[k] == mfas_word[s]) begin
          word[8 * mfas_lane[s] +: 8] = 8'(first_mfas + period_count[k]);
        end
        line_data[256 * k + 128 * half +: 128] = word;
      end
      line_valid[k] = 1'b1;
      line_fs[k] = word_pointer[k] == fs_phase;
      word_pointer[k]++;
      if (word_pointer[k] == words) begin
        word_pointer[k] = 0;
        period_count[k]++;
      end
    end else begin
      line_data[256 * k +: 256] = '0;
      line_valid[k] = 1'b0;
      line_fs[k] = 1'b0;
    end
    cadence[k] = (cadence[k] + 1) % 4;
  endtask

  always @(posedge mux_clock[1]) if (watching) drive_lane(0);
  always @(posedge mux_clock[2]) if (watching) drive_lane(1);
  always @(posedge mux_clock[3]) if (watching) drive_lane(2);
  always @(posedge mux_clock[4]) if (watching) drive_lane(3);

  // RING
  logic [7:0] response [5];
  logic [7:0] response_next [5];
  int         response_index = 0;
  int         response_count = 0;

  always @(posedge ck_ring) begin
    if (watching && (ring_out_sop !== 1'b0 && ring_out_sop !== 1'b1)) stop("ring_out_sop is unknown");
    if (ring_out_sop === 1'b1) begin
      response_next[0] = ring_out_data;
      response_index = 1;
    end else if (response_index != 0) begin
      response_next[response_index] = ring_out_data;
      response_index++;
      if (response_index == 5) begin
        for (int i = 0; i < 5; i++) response[i] = response_next[i];
        response_count++;
        response_index = 0;
      end
    end
  end

  task automatic ring_access(input bit write, input int hop, input int address, input logic [23:0] data,
                             output logic [23:0] value, output bit error);
    logic [7:0] packet [5];
    int         sent_after;
    int         waited;
    packet[0] = {write, 1'b0, 3'(hop), 3'(address)};
    packet[1] = 8'd0;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    sent_after = response_count;
    for (int i = 0; i < 5; i++) begin
      @(negedge ck_ring);
      ring_in_sop = i == 0;
      ring_in_data = packet[i];
    end
    @(negedge ck_ring);
    ring_in_sop = 1'b0;
    ring_in_data = 8'd0;
    waited = 0;
    while (response_count == sent_after) begin
      @(negedge ck_ring);
      waited++;
      if (waited > 20) stop($sformatf("no ring response to hop %0d register %0d", hop, address));
    end
    if (response[0] !== {write, 1'b1, 3'd0, 3'(address)}) begin
      stop($sformatf("ring response header %h to hop %0d register %0d", response[0], hop, address));
    end
    error = response[1][7];
    value = {response[4], response[3], response[2]};
  endtask

  task automatic ring_write(input int hop, input int address, input logic [23:0] data);
    logic [23:0] value;
    bit          error;
    ring_access(1'b1, hop, address, data, value, error);
    if (error) stop($sformatf("ring write to hop %0d register %0d came back with error", hop, address));
  endtask

  task automatic ring_read(input int hop, input int address, output logic [23:0] value);
    bit error;
    ring_access(1'b0, hop, address, 24'd0, value, error);
    if (error) stop($sformatf("ring read of hop %0d register %0d came back with error", hop, address));
  endtask

  task automatic write_control(input bit rate, input bit enable, input bit apply);
    ring_write(0, 0, {21'd0, apply, enable, rate});
  endtask

  // MAPS OF THE NEW RATE
  // Partition k is ring node 4 - k, with slice 2k in MAP_A and 2k + 1 in MAP_B.
  task automatic stage_and_apply(input bit rate);
    logic [23:0] value;
    int          polls;
    for (int s = 0; s < SLICES; s++) begin
      ring_write(4 - s / 2, s % 2, {4'd0, slot_map[rate][s]});
    end
    write_control(rate, 1'b0, 1'b1);
    polls = 0;
    do begin
      ring_read(0, 0, value);
      polls++;
      if (polls > 40) stop("apply still pending after 40 reads of CONTROL");
    end while (value[2]);
  endtask

  task automatic check_committed(input bit rate);
    logic [23:0] value;
    for (int s = 0; s < SLICES; s++) begin
      ring_read(4 - s / 2, 5 + s % 2, value);
      if (value[19:0] !== slot_map[rate][s]) begin
        fail($sformatf("slice %0d committed map %h, expected %h", s, value[19:0], slot_map[rate][s]));
      end
    end
  endtask

  // LOCK
  // The eight wr_lock outputs are watched at the partitions' ports. Lock takes a FAS, a second one a
  // frame later and the MFAS after it: three frames and the pipeline, so five frame periods are allowed.
  wire [SLICES-1:0] slice_lock = {dut.u_lane3.wr_lock, dut.u_lane2.wr_lock, dut.u_lane1.wr_lock,
                                  dut.u_lane0.wr_lock};
  bit  lock_watch = 1'b0;
  real lock_ns [2][64];
  int  lock_count [2] = '{0, 0};

  function automatic real frame_ns(input bit rate);
    return rate ? WORDS_600 / 0.75 * LS_PERIOD : WORDS_800 / 0.75 * LF_PERIOD;
  endfunction

  always @(slice_lock) begin
    if (lock_watch && slice_lock !== 8'hff) begin
      fail($sformatf("wr_lock %b after lock was found", slice_lock));
      lock_watch = 1'b0;
    end
  end

  task automatic wait_lock(input bit rate, input string label);
    real start;
    real took;
    real limit;
    start = $realtime;
    limit = lock_limit_ns > 0.0 ? lock_limit_ns : 5.0 * frame_ns(rate);
    while (slice_lock !== 8'hff) begin
      @(slice_lock or posedge ck_ring);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: wr_lock %b after %0.0f ns of traffic", label, slice_lock, $realtime - start));
        return;
      end
    end
    took = $realtime - start;
    lock_ns[rate][lock_count[rate]] = took;
    lock_count[rate]++;
    $display("LOCK %-10s %s  %6.0f ns after traffic", label, rate ? "FUNC600" : "FUNC800", took);
    $fflush();
    check_status(rate);
    lock_watch = 1'b1;
  endtask

  // The top's STATUS holds wr_lock through a ring-domain synchronizer, so it is read three ring cycles
  // after the ports. Each slice reports in frame, multiframe lock and the FAS position of the new
  // traffic relative to its line_fs.
  task automatic check_status(input bit rate);
    logic [23:0] value;
    int          words;
    int          position;
    repeat (3) @(posedge ck_ring);
    ring_read(0, 1, value);
    if (value[7:0] !== 8'hff) fail($sformatf("STATUS wr_lock %b after lock at the ports", value[7:0]));
    words = rate ? WORDS_600 : WORDS_800;
    for (int s = 0; s < SLICES; s++) begin
      ring_read(4 - s / 2, 2 + s % 2, value);
      position = ((lead[s] / 16 - fs_phase + words) % words) * 16 + lead[s] % 16;
      if (value[1:0] !== 2'b11 || value[17:4] !== 14'(position)) begin
        fail($sformatf("slice %0d STATUS %h: lock %b, FAS position %0d, expected lock 11 and position %0d",
                       s, value, value[1:0], value[17:4], position));
      end
    end
  endtask

  // SWITCH
  // The integration procedure: enable off, traffic stopped, lane reset held across the rate write,
  // maps of the new rate applied, then traffic of the new rate.
  task automatic switch_rate(input bit to_600, input int index);
    bit from_600;
    int waited;
    from_600 = rate_600;
    lock_watch = 1'b0;

    write_control(from_600, 1'b0, 1'b0);
    waited = 0;
    while (waited < 8) begin
      @(posedge ck_core);
      waited = odu_valid === 1'b0 ? waited + 1 : 0;
    end
    traffic_on = 1'b0;
    repeat (4) @(posedge ck_ring);
    rst_lane_n = 1'b0;

    open_switch_window(to_600 ? SWITCH_TO_600 : SWITCH_TO_800);
    write_control(to_600, 1'b0, 1'b0);
    #(2.0);
    rst_lane_n = 1'b1;
    rate_600 = to_600;
    stage_and_apply(to_600);
    check_mux_period(to_600);
    close_switch_window(to_600 ? STEADY_600 : STEADY_800);
    start_traffic(near_fas(to_600, index), 700 - index * 37, index * 41 + 200);
  endtask

  // Traffic restarts a few words ahead of the FAS words, which keeps the simulated time per lock short.
  function automatic int near_fas(input bit rate, input int index);
    return (rate ? WORDS_600 : WORDS_800) - 4 - index % 8;
  endfunction

  // PRIMING
  // The framer compares each word with the previous one, which has no reset. In four-state simulation
  // the first comparison after power-up is unknown and the framer state keeps that X for good, where
  // silicon starts from some 0 or 1 and the search recovers. A short burst of traffic and a lane reset
  // before the first lock give those registers known values, as the last words before any switch do.
  task automatic prime();
    start_traffic(0, 0, 0);
    repeat (64) @(posedge mux_clock[1]);
    traffic_on = 1'b0;
    repeat (8) @(posedge mux_clock[1]);
    rst_lane_n = 1'b0;
    #(20.0);
    rst_lane_n = 1'b1;
    #(20.0);
  endtask

  // SEQUENCE
  initial begin : main_sequence
    real lock_max [2];
    build_tables();

    // Power-up reset: all three low for 60 ns with every clock running.
    #(60.0);
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(20.0);
    watching = 1'b1;

    // Bring-up in FUNC800
    // The committed maps leave reset with every slot equipped, which is the FUNC800 map, so no apply is
    // requested here. An apply before the first traffic would meet the expander's frame-start flag
    // still unknown (it has no reset), which the cells carry on as X where the RTL reads it as false.
    write_control(1'b0, 1'b0, 1'b0);
    check_committed(1'b0);
    check_mux_period(1'b0);
    if (glitch_mux >= 0) glitch(glitch_mux);
    prime();
    start_traffic(near_fas(1'b0, 0), 900, 250);
    wait_lock(1'b0, "bring-up");

    // A run that takes part of the sequence starts at an odd switch, so it goes to FUNC600 first, and
    // each switch keeps the traffic start that it has in the whole sequence.
    if (first_switch % 2 != 1) stop($sformatf("first switch %0d is not a switch to FUNC600", first_switch));
    for (int i = first_switch - 1; i < first_switch - 1 + 2 * switches; i++) begin
      $display("SWITCH %0d to %s at %0.0f ns", i + 1, i % 2 == 0 ? "FUNC600" : "FUNC800", $realtime);
      $fflush();
      switch_rate(i % 2 == 0, i + 1);
      wait_lock(i % 2 == 0, $sformatf("switch %0d", i + 1));
      switches_done++;
    end

    for (int rate = 0; rate < 2; rate++) begin
      lock_max[rate] = 0.0;
      for (int i = 0; i < lock_count[rate]; i++) begin
        if (lock_ns[rate][i] > lock_max[rate]) lock_max[rate] = lock_ns[rate][i];
      end
    end
    $display("FIGURE lock_ns_max_800 %0.0f", lock_max[0]);
    $display("FIGURE lock_ns_max_600 %0.0f", lock_max[1]);
    $display("FIGURE locks %0d", lock_count[0] + lock_count[1]);
    finish_run();
  end

endmodule
