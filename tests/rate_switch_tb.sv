`timescale 1ns/1ps

// MUX OUTPUT PROBES
// The defaults name the RTL nets. A netlist run passes its own names with +define.
`ifndef MUX_TOP
`define MUX_TOP dut.u_lane_clk_mux.ck_out
`endif
`ifndef MUX_LANE0
`define MUX_LANE0 dut.u_lane0.u_lane_clk_mux.ck_out
`endif
`ifndef MUX_LANE1
`define MUX_LANE1 dut.u_lane1.u_lane_clk_mux.ck_out
`endif
`ifndef MUX_LANE2
`define MUX_LANE2 dut.u_lane2.u_lane_clk_mux.ck_out
`endif
`ifndef MUX_LANE3
`define MUX_LANE3 dut.u_lane3.u_lane_clk_mux.ck_out
`endif

module rate_switch_tb;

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

  // Segments for the pulse figures
  localparam int STEADY_800  = 0;
  localparam int STEADY_600  = 1;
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

`ifdef SDF_ANNOTATE
  initial begin : sdf
    string file;
    if ($value$plusargs("sdf_top=%s", file)) $sdf_annotate(file, dut);
    if ($value$plusargs("sdf_lane=%s", file)) begin
      $sdf_annotate(file, dut.u_lane0);
      $sdf_annotate(file, dut.u_lane1);
      $sdf_annotate(file, dut.u_lane2);
      $sdf_annotate(file, dut.u_lane3);
    end
  end
`endif

  // OPTIONS
  int  min_pulse_ps = 444;
  int  switches = 8;
  int  check_words = 957;
  int  line_delay_ps = 200;
  int  timeout_us = 600;
  bit  no_procedure = 1'b0;
  bit  traffic = 1'b1;

  initial begin
    void'($value$plusargs("min_pulse_ps=%d", min_pulse_ps));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("check_words=%d", check_words));
    void'($value$plusargs("line_delay_ps=%d", line_delay_ps));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    no_procedure = $test$plusargs("no_procedure");
    if ($test$plusargs("no_traffic")) traffic = 1'b0;
  end

  // CLOCKS
  // Edges are placed at absolute times, so rounding to 1 ps never accumulates.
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
  int overall_min = 1000000;
  int switches_done = 0;

  task automatic finish_run();
    report_pulses();
    $display("FIGURE min_pulse_ps %0d", overall_min);
    $display("FIGURE switches %0d", switches_done);
    if (errors == 0) begin
      $display("RATE SWITCH PASS");
    end else begin
      $display("RATE SWITCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0.3f ns: %s", $realtime, message);
    finish_run();
  endtask

  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("time-out after %0d us", timeout_us));
  end

  // PULSE MONITOR
  // Every edge at each mux output closes a pulse. A zero-time glitch shows as
  // a pulse of 0 ps, and an unknown level after power-up is an error.
  wire [MUXES-1:0] mux_clock = {`MUX_LANE3, `MUX_LANE2, `MUX_LANE1, `MUX_LANE0, `MUX_TOP};

  string mux_name [MUXES] = '{"top", "lane0", "lane1", "lane2", "lane3"};
  logic [MUXES-1:0] mux_last = '0;
  real  edge_time [MUXES];
  real  rise_time [MUXES];
  real  rise_before [MUXES];
  bit   edge_seen [MUXES];
  bit   watching = 1'b0;
  int   segment = STEADY_800;
  int   min_high [MUXES][4];
  int   min_low [MUXES][4];
  int   max_low [MUXES][4];
  int   pulse_count [MUXES][4];
  int   switch_low [MUXES];
  int   gap_min [MUXES][4];
  int   gap_max [MUXES][4];

  initial begin
    for (int m = 0; m < MUXES; m++) begin
      edge_seen[m] = 1'b0;
      rise_time[m] = 0.0;
      rise_before[m] = 0.0;
      for (int g = 0; g < 4; g++) begin
        min_high[m][g] = 1000000;
        min_low[m][g] = 1000000;
        max_low[m][g] = 0;
        pulse_count[m][g] = 0;
        gap_min[m][g] = 1000000;
        gap_max[m][g] = 0;
      end
      switch_low[m] = 0;
    end
  end

  always @(mux_clock) begin
    for (int m = 0; m < MUXES; m++) begin
      if (mux_clock[m] !== mux_last[m]) begin
        if (watching) begin
          if (mux_clock[m] !== 1'b0 && mux_clock[m] !== 1'b1) begin
            fail($sformatf("mux %s output is %b", mux_name[m], mux_clock[m]));
          end
          if (edge_seen[m]) begin
            record_pulse(m, mux_clock[m], $rtoi(($realtime - edge_time[m]) * 1000.0 + 0.5));
          end
          edge_seen[m] = 1'b1;
        end
        if (mux_clock[m] === 1'b1) begin
          rise_before[m] = rise_time[m];
          rise_time[m] = $realtime;
        end
        edge_time[m] = $realtime;
      end
    end
    mux_last = mux_clock;
  end

  // A rising edge ends a low pulse and a falling edge a high one.
  task automatic record_pulse(input int m, input logic level, input int width);
    pulse_count[m][segment]++;
    if (width < overall_min) overall_min = width;
    if (level === 1'b1) begin
      if (width < min_low[m][segment]) min_low[m][segment] = width;
      if (width > max_low[m][segment]) max_low[m][segment] = width;
      if (width > switch_low[m]) switch_low[m] = width;
    end else begin
      if (width < min_high[m][segment]) min_high[m][segment] = width;
    end
    if (width < min_pulse_ps) begin
      fail($sformatf("mux %s %s pulse of %0d ps, limit %0d ps", mux_name[m],
                     level === 1'b1 ? "low" : "high", width, min_pulse_ps));
    end
  endtask

  // The longest low pulse of a switch window is the time the mux is parked.
  task automatic open_switch_window(input int direction);
    for (int m = 0; m < MUXES; m++) switch_low[m] = 0;
    segment = direction;
  endtask

  task automatic close_switch_window(input int steady);
    for (int m = 0; m < MUXES; m++) begin
      if (switch_low[m] < gap_min[m][segment]) gap_min[m][segment] = switch_low[m];
      if (switch_low[m] > gap_max[m][segment]) gap_max[m][segment] = switch_low[m];
    end
    segment = steady;
  endtask

  task automatic report_pulses();
    string names [4];
    names = '{"steady 800", "steady 600", "switch 800 to 600", "switch 600 to 800"};
    for (int g = 0; g < 4; g++) begin
      for (int m = 0; m < MUXES; m++) begin
        if (pulse_count[m][g] > 0 && g < 2) begin
          $display("PULSE %-17s mux %-5s pulses %7d  min high %4d ps  min low %4d ps", names[g], mux_name[m],
                   pulse_count[m][g], min_high[m][g], min_low[m][g]);
        end else if (pulse_count[m][g] > 0) begin
          $display("PULSE %-17s mux %-5s pulses %7d  min high %4d ps  min low %4d ps  parked low %0d to %0d ps",
                   names[g], mux_name[m], pulse_count[m][g], min_high[m][g], min_low[m][g], gap_min[m][g],
                   gap_max[m][g]);
        end
      end
    end
  endtask

  // The last full period at each mux output must be the selected clock's.
  task automatic check_mux_period(input bit to_600);
    int expected;
    int period;
    expected = to_600 ? 1111 : 889;
    for (int m = 0; m < MUXES; m++) begin
      period = $rtoi((rise_time[m] - rise_before[m]) * 1000.0 + 0.5);
      if (period < expected - 2 || period > expected + 2) begin
        fail($sformatf("mux %s period %0d ps, expected %0d ps", mux_name[m], period, expected));
      end
    end
  endtask

  // FRAME CONTENT
  // Slice s carries bytes from content() before scrambling. Slice streams start
  // at different byte lanes, some with FAS across a word boundary.
  int lead [SLICES] = '{3, 12, 27, 45, 14, 61, 0, 38};

  logic [7:0]   keystream [FRAME_BYTES];
  logic [127:0] line_table [2][SLICES][WORDS_800];
  logic [127:0] out_table [2][SLICES][WORDS_800];
  logic [19:0]  slot_map [2][SLICES];
  int           mfas_word [SLICES];
  int           mfas_lane [SLICES];

  function automatic logic [7:0] content(input int s, input int row, input int column);
    if (row == 0 && column <= 3) return 8'hf6;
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

      for (int rate = 0; rate < 2; rate++) begin
        // Line frame: FUNC600 leaves out unequipped slot bytes and adds 6 pad bytes a row.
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

        // Expanded frame as the ODU port must show it, MFAS left at 0.
        for (int w = 0; w < WORDS_800; w++) begin
          for (int j = 0; j < 16; j++) begin
            index = w * 16 + j;
            if (equipped(slot_map[rate][s], index % ROW_BYTES + 1)) begin
              value = content(s, index / ROW_BYTES, index % ROW_BYTES + 1);
            end else begin
              value = 8'h00;
            end
            out_table[rate][s][w][8 * j +: 8] = value;
          end
        end
      end
    end
  endtask

  // LINE TRAFFIC
  // Each partition sends 3 words in 4 cycles, its idle cycle at its own phase.
  bit   rate_600 = 1'b0;
  bit   traffic_on = 1'b0;
  int   fs_phase = 0;
  int   first_mfas = 0;
  int   word_pointer [LANES];
  int   period_count [LANES];
  int   cadence [LANES];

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

  task automatic drive_line();
    logic [127:0] word;
    int           words;
    int           s;
    #(line_delay_ps / 1000.0);
    words = rate_600 ? WORDS_600 : WORDS_800;
    for (int k = 0; k < LANES; k++) begin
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
    end
  endtask

  always @(posedge ck_lf) if (!rate_600) drive_line();
  always @(posedge ck_ls) if (rate_600) drive_line();

  // RING
  logic [7:0] response [5];
  logic [7:0] response_next [5];
  int         response_index = 0;
  int         response_count = 0;

  always @(posedge ck_ring) begin
    if (watching && (ring_out_sop !== 1'b0 && ring_out_sop !== 1'b1)) begin
      fail("ring_out_sop is unknown");
    end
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
      if (waited > 20) fail($sformatf("no ring response to hop %0d register %0d", hop, address));
    end
    if (response[0] !== {write, 1'b1, 3'd0, 3'(address)}) begin
      fail($sformatf("ring response header %h to hop %0d register %0d", response[0], hop, address));
    end
    error = response[1][7];
    value = {response[4], response[3], response[2]};
  endtask

  task automatic ring_write(input int hop, input int address, input logic [23:0] data);
    logic [23:0] value;
    bit          error;
    ring_access(1'b1, hop, address, data, value, error);
    if (error) fail($sformatf("ring write to hop %0d register %0d came back with error", hop, address));
  endtask

  task automatic ring_read(input int hop, input int address, output logic [23:0] value);
    bit error;
    ring_access(1'b0, hop, address, 24'd0, value, error);
    if (error) fail($sformatf("ring read of hop %0d register %0d came back with error", hop, address));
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
      if (polls > 40) fail("apply still pending after 40 reads of CONTROL");
    end while (value[2]);
    for (int s = 0; s < SLICES; s++) begin
      ring_read(4 - s / 2, 5 + s % 2, value);
      if (value[19:0] !== slot_map[rate][s]) begin
        fail($sformatf("slice %0d committed map %h, expected %h", s, value[19:0], slot_map[rate][s]));
      end
    end
  endtask

  // LOCK
  real relock_ns [2][64];
  real release_ns [2][64];
  int  relock_count [2] = '{0, 0};

  function automatic real frame_ns(input bit rate);
    return rate ? WORDS_600 / 0.75 * LS_PERIOD : WORDS_800 / 0.75 * LF_PERIOD;
  endfunction

  // Lock takes a FAS, a second one a frame later and the MFAS after it: three
  // frames and the pipeline. We allow five frame periods at the test's cadence.
  task automatic wait_lock(input bit rate, output real took);
    logic [23:0] value;
    real         start;
    start = $realtime;
    do begin
      ring_read(0, 1, value);
      if ($realtime - start > 5.0 * frame_ns(rate)) begin
        fail($sformatf("STATUS wr_lock %b after %0.0f ns of traffic", value[7:0], $realtime - start));
      end
    end while (value[7:0] !== 8'hff);
    took = $realtime - start;
  endtask

  // Each slice reports the FAS position of the new traffic, relative to its line_fs.
  task automatic check_slice_status(input bit rate);
    logic [23:0] value;
    int          words;
    int          position;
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

  // ODU CHECK
  // From the first word after a release, every word is compared with the
  // expanded frames of the current rate, from word 0 of the target frame on.
  bit   odu_checking = 1'b0;
  bit   odu_checked = 1'b0;
  int   odu_words = 0;
  int   odu_target = 0;

  always @(posedge ck_core) begin
    if (watching && (odu_valid !== 1'b0 && odu_valid !== 1'b1)) fail("odu_valid is unknown");
    if (odu_checking && odu_valid === 1'b1) begin
      check_odu_word();
    end
  end

  task automatic check_odu_word();
    logic [127:0] expected;
    int           word;
    logic [7:0]   mfas;
    if (odu_words == 0) odu_target = odu_data[55:48];
    word = odu_words % WORDS_800;
    mfas = 8'(odu_target + odu_words / WORDS_800);
    if (odu_fs !== {8{word == 0}} || odu_mfs !== {8{word == 0 && mfas == 0}}) begin
      fail($sformatf("ODU word %0d after the release: odu_fs %h odu_mfs %h, MFAS %0d", odu_words, odu_fs, odu_mfs,
                     mfas));
    end
    for (int s = 0; s < SLICES; s++) begin
      expected = out_table[rate_600][s][word];
      if (word == 0) expected[55:48] = mfas;
      if (odu_data[128 * s +: 128] !== expected) begin
        fail($sformatf("ODU word %0d after the release, slice %0d: seen %h, expected %h", odu_words, s,
                       odu_data[128 * s +: 128], expected));
      end
    end
    odu_words++;
    if (odu_words == check_words) begin
      odu_checking = 1'b0;
      odu_checked = 1'b1;
    end
  endtask

  // The target frame starts one to three frames after the arm rises.
  task automatic release_and_check(input bit rate, output real took);
    logic [23:0] value;
    real         start;
    odu_words = 0;
    odu_checked = 1'b0;
    odu_checking = 1'b1;
    start = $realtime;
    write_control(rate, 1'b1, 1'b0);
    while (odu_words == 0) begin
      @(posedge ck_core);
      if ($realtime - start > 4.0 * frame_ns(rate)) fail("no release within four frame periods of enable");
    end
    took = $realtime - start;
    while (!odu_checked) begin
      @(posedge ck_core);
      if ($realtime - start > 8.0 * frame_ns(rate)) fail($sformatf("only %0d ODU words checked", odu_words));
    end
    ring_read(0, 1, value);
    if (value[9:8] !== 2'b11) fail($sformatf("STATUS %h after the release, arm and released expected", value));
    ring_read(0, 3, value);
    if (value[7:0] !== 8'(odu_target)) fail($sformatf("TARGET %0d, first released MFAS %0d", value[7:0], odu_target));
  endtask

  // One switch by the integration procedure. With +no_procedure the rate is
  // written under traffic with enable set and no lane reset, which is a misuse.
  task automatic switch_rate(input bit to_600, input int index);
    bit from_600;
    int waited;
    from_600 = rate_600;

    if (!no_procedure) begin
      write_control(from_600, 1'b0, 1'b0);
      waited = 0;
      while (waited < 8) begin
        @(posedge ck_core);
        waited = odu_valid === 1'b0 ? waited + 1 : 0;
      end
      traffic_on = 1'b0;
      repeat (4) @(posedge ck_ring);
      rst_lane_n = 1'b0;
    end

    open_switch_window(to_600 ? SWITCH_TO_600 : SWITCH_TO_800);
    if (no_procedure) begin
      rate_600 = to_600;
      start_traffic(index * 97 % 300, 700 - index * 37, index * 41 + 200);
      write_control(to_600, 1'b1, 1'b0);
    end else begin
      write_control(to_600, 1'b0, 1'b0);
      #(2.0);
      rst_lane_n = 1'b1;
      rate_600 = to_600;
    end

    stage_and_apply(to_600);
    check_mux_period(to_600);
    close_switch_window(to_600 ? STEADY_600 : STEADY_800);
    if (!no_procedure && traffic) start_traffic(index * 97 % 300, 700 - index * 37, index * 41 + 200);
  endtask

  task automatic relock_and_release(input bit rate, input string label);
    real lock_took;
    real release_took;
    wait_lock(rate, lock_took);
    check_slice_status(rate);
    release_and_check(rate, release_took);
    relock_ns[rate][relock_count[rate]] = lock_took;
    release_ns[rate][relock_count[rate]] = release_took;
    relock_count[rate]++;
    $display("RELOCK %-12s %s  lock %6.0f ns  release %6.0f ns  target %3d  words checked %0d", label,
             rate ? "FUNC600" : "FUNC800", lock_took, release_took, odu_target, odu_words);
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
    write_control(1'b0, 1'b0, 1'b0);
    stage_and_apply(1'b0);
    check_mux_period(1'b0);
    if (traffic) begin
      start_traffic(5, 900, 250);
      relock_and_release(1'b0, "bring-up");
    end

    for (int i = 0; i < 2 * switches; i++) begin
      switch_rate(i % 2 == 0, i + 1);
      if (traffic) relock_and_release(i % 2 == 0, $sformatf("switch %0d", i + 1));
      switches_done++;
    end

    for (int rate = 0; rate < 2; rate++) begin
      lock_max[rate] = 0.0;
      for (int i = 0; i < relock_count[rate]; i++) begin
        if (relock_ns[rate][i] > lock_max[rate]) lock_max[rate] = relock_ns[rate][i];
      end
    end
    if (traffic) begin
      $display("FIGURE relock_ns_800 %0.0f", lock_max[0]);
      $display("FIGURE relock_ns_600 %0.0f", lock_max[1]);
    end
    finish_run();
  end

endmodule
