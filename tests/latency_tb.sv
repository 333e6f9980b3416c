// Latency from the line port to the buffer write and from the buffer read to the ODU port
`timescale 1ns/1ps
module latency_tb;

  localparam int FRAME_WORDS = 956;
  localparam int MAX_LINE    = 4096;
  localparam int MAX_OUTPUT  = 4096;
  localparam int SEGMENT     = 256;          // cycles per cadence pattern
  localparam logic [15:0] NO_SOURCE = 16'hFFFF;

  // CLOCKS
  bit   run_lf = 1'b0;
  bit   run_ls = 1'b0;
  bit   run_core = 1'b0;
  bit   run_ring = 1'b0;
  logic ck_lf = 1'b0;
  logic ck_ls = 1'b0;
  logic ck_core = 1'b0;
  logic ck_ring = 1'b0;
  logic ck_scan = 1'b0;

  always #0.444 ck_lf = run_lf & ~ck_lf;
  always #0.556 ck_ls = run_ls & ~ck_ls;
  always #0.5   ck_core = run_core & ~ck_core;
  always #2.5   ck_ring = run_ring & ~ck_ring;

  // The lane clock of either level follows the selected line clock edge for edge.
  logic rate_sel = 1'b0;
  logic line_clock;
  assign line_clock = rate_sel ? ck_ls : ck_lf;

  longint lane_edge = 0;
  longint core_edge = 0;
  always @(posedge line_clock) lane_edge <= lane_edge + 1;
  always @(posedge ck_core) core_edge <= core_edge + 1;

  // RESETS AND TEST PINS
  logic rst_lane_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  // LANE PARTITION
  logic [3:0]   lane_scan_out;
  logic [255:0] lane_line_data = '0;
  logic         lane_line_valid = 1'b0;
  logic         lane_line_fs = 1'b0;
  logic         map_apply = 1'b0;
  logic [255:0] wr_data;
  logic [1:0]   wr_valid;
  logic [1:0]   wr_fs;
  logic [1:0]   wr_mfs;
  logic [1:0]   wr_lock;
  logic [15:0]  wr_mfas;
  logic [7:0]   lane_ring_in_data = '0;
  logic         lane_ring_in_sop = 1'b0;
  logic [7:0]   lane_ring_out_data;
  logic         lane_ring_out_sop;

  frm_lane u_lane (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (4'd0),
    .scan_out      (lane_scan_out),
    .line_data     (lane_line_data),
    .line_valid    (lane_line_valid),
    .line_fs       (lane_line_fs),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data),
    .wr_valid      (wr_valid),
    .wr_fs         (wr_fs),
    .wr_mfs        (wr_mfs),
    .wr_lock       (wr_lock),
    .wr_mfas       (wr_mfas),
    .ring_in_data  (lane_ring_in_data),
    .ring_in_sop   (lane_ring_in_sop),
    .ring_out_data (lane_ring_out_data),
    .ring_out_sop  (lane_ring_out_sop)
  );

  // TOP
  logic [19:0]   top_scan_out;
  logic [1023:0] top_line_data = '0;
  logic [3:0]    top_line_valid = '0;
  logic [3:0]    top_line_fs = '0;
  logic [1023:0] odu_data;
  logic          odu_valid;
  logic          odu_ready = 1'b1;
  logic [7:0]    odu_fs;
  logic [7:0]    odu_mfs;
  logic [7:0]    top_ring_in_data = '0;
  logic          top_ring_in_sop = 1'b0;
  logic [7:0]    top_ring_out_data;
  logic          top_ring_out_sop;

  frm_top u_top (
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
    .scan_in       (20'd0),
    .scan_out      (top_scan_out),
    .line_data     (top_line_data),
    .line_valid    (top_line_valid),
    .line_fs       (top_line_fs),
    .odu_data      (odu_data),
    .odu_valid     (odu_valid),
    .odu_ready     (odu_ready),
    .odu_fs        (odu_fs),
    .odu_mfs       (odu_mfs),
    .ring_in_data  (top_ring_in_data),
    .ring_in_sop   (top_ring_in_sop),
    .ring_out_data (top_ring_out_data),
    .ring_out_sop  (top_ring_out_sop)
  );

  // SETTINGS
  string  part = "lane";
  string  case_name = "latency800";
  string  case_dir = "tests/cases";
  int     lane_limit = 12;
  int     core_limit = 5;
  int     errors = 0;

  task automatic fail(input string text);
    if (errors < 20) begin
      $display("ERROR %s", text);
    end
    errors++;
  endtask

  // RING ACCESS
  // One packet at a time: five bytes in, then the packet that comes back with done set.
  logic [7:0] reply [5];
  int         reply_byte = 5;
  int         replies = 0;
  bit         reply_top = 1'b0;

  always @(negedge ck_ring) begin
    if ((reply_top ? top_ring_out_sop : lane_ring_out_sop) === 1'b1) begin
      reply_byte = 0;
    end
    if (reply_byte < 5) begin
      reply[reply_byte] = reply_top ? top_ring_out_data : lane_ring_out_data;
      reply_byte++;
      if (reply_byte == 5) begin
        replies++;
      end
    end
  end

  task automatic ring_access(input bit at_top, input bit write, input logic [2:0] hop, input logic [2:0] address,
                             input logic [23:0] value, output logic [23:0] result, output bit error);
    logic [7:0] packet [5];
    int         seen;
    int         waited;
    packet[0] = {write, 1'b0, hop, address};
    packet[1] = 8'd0;
    packet[2] = value[7:0];
    packet[3] = value[15:8];
    packet[4] = value[23:16];
    reply_top = at_top;
    seen = replies;
    for (int i = 0; i < 5; i++) begin
      @(posedge ck_ring);
      #0.5;
      if (at_top) begin
        top_ring_in_data = packet[i];
        top_ring_in_sop = (i == 0);
      end else begin
        lane_ring_in_data = packet[i];
        lane_ring_in_sop = (i == 0);
      end
    end
    @(posedge ck_ring);
    #0.5;
    top_ring_in_data = '0;
    top_ring_in_sop = 1'b0;
    lane_ring_in_data = '0;
    lane_ring_in_sop = 1'b0;
    waited = 0;
    while (replies == seen && waited < 64) begin
      @(posedge ck_ring);
      waited++;
    end
    result = {reply[4], reply[3], reply[2]};
    error = (reply[1][7] !== 1'b0) || (reply[0][6] !== 1'b1) || (waited >= 64);
  endtask

  // CADENCE
  // Patterns change every segment: 3 valid in 4 at each phase, 1 in 4, and random.
  // The two rules of the decoder are forced on whatever the pattern asks for.
  logic [2:0] recent = 3'b000;

  int pattern = -1;                          // plusarg: one pattern for the whole run

  function automatic bit cadence(input longint cycle);
    longint segment = cycle / SEGMENT;
    bit     want;
    case (pattern >= 0 ? longint'(pattern) : segment % 6)
      0, 1, 2, 3: want = ((cycle + segment) % 4) != 3;
      4:          want = (cycle % 4) == 0;
      default:    want = ($urandom % 4) != 0;
    endcase
    if (recent == 3'b111) begin
      want = 1'b0;
    end
    if (recent == 3'b000) begin
      want = 1'b1;
    end
    return want;
  endfunction

  // LANE PART
  logic [259:0] line_words [MAX_LINE + 1];
  logic [155:0] output_a [MAX_OUTPUT];
  logic [155:0] output_b [MAX_OUTPUT];
  longint       arrival [MAX_LINE];
  int           line_count;
  int           frame_count;
  logic [7:0]   first_mfas;
  bit           lane_checking = 1'b0;
  int           frame_word [2] = '{0, 0};
  int           lane_written [2] = '{0, 0};
  int           lane_measured = 0;
  longint       lane_worst = 0;
  longint       lane_worst_word = -1;

  always @(negedge line_clock) begin
    if (lane_checking) begin
      for (int s = 0; s < 2; s++) begin
        if (wr_valid[s]) begin
          check_lane_word(s);
        end
      end
    end
  end

  // wr_ was loaded at the last rising edge, and the buffer takes it at the next one.
  // The capture register counts as the first stage, the buffer write as the last.
  task automatic check_lane_word(input int s);
    logic [127:0] data;
    logic [7:0]   mfas;
    logic [155:0] want;
    int           ordinal;
    int           index;
    longint       cycles;
    data = wr_data[128 * s +: 128];
    mfas = wr_mfas[8 * s +: 8];
    frame_word[s] = wr_fs[s] ? 0 : frame_word[s] + 1;
    ordinal = int'(8'(mfas - first_mfas));
    if (ordinal >= frame_count || frame_word[s] >= FRAME_WORDS) begin
      fail($sformatf("slice %0d: word with MFAS %0d, frame word %0d, is outside the case", s, mfas,
                     frame_word[s]));
      return;
    end
    index = ordinal * FRAME_WORDS + frame_word[s];
    want = (s == 0) ? output_a[index] : output_b[index];
    if (data !== want[127:0] || wr_fs[s] !== want[128] || wr_mfs[s] !== want[129] || mfas !== want[139:132]) begin
      fail($sformatf("slice %0d frame %0d word %0d: seen fs %0b mfs %0b mfas %0d data %h, expected fs %0b mfs %0b mfas %0d data %h",
                     s, ordinal, frame_word[s], wr_fs[s], wr_mfs[s], mfas, data, want[128], want[129],
                     want[139:132], want[127:0]));
    end
    if (!want[131] || wr_lock[s] !== want[130]) begin
      fail($sformatf("slice %0d frame %0d word %0d: written with wr_lock %0b, the model has in frame %0b and lock %0b",
                     s, ordinal, frame_word[s], wr_lock[s], want[131], want[130]));
    end
    lane_written[s]++;
    if (want[155:140] != NO_SOURCE && int'(want[155:140]) < line_count) begin
      cycles = lane_edge - arrival[want[155:140]] + 2;
      lane_measured++;
      if (cycles > lane_worst) begin
        lane_worst = cycles;
        lane_worst_word = index;
      end
    end
  endtask

  task automatic measure_lane();
    logic [259:0] settings;
    logic [19:0]  map_a;
    logic [19:0]  map_b;
    logic [23:0]  result;
    bit           error;
    int           next;
    longint       cycle;

    $readmemh({case_dir, "/", case_name, "_line.hex"}, line_words);
    $readmemh({case_dir, "/", case_name, "_out_a.hex"}, output_a);
    $readmemh({case_dir, "/", case_name, "_out_b.hex"}, output_b);
    settings = line_words[0];
    map_a = settings[19:0];
    map_b = settings[39:20];
    rate_sel = settings[40];
    line_count = int'(settings[63:48]);
    frame_count = int'(settings[79:64]) / FRAME_WORDS;
    first_mfas = settings[87:80];
    if (line_count == 0 || line_count > MAX_LINE || frame_count == 0) begin
      fail($sformatf("%s: settings word %h unusable", case_name, settings));
      return;
    end

    // bring-up with both resets, so the configuration starts from its defaults
    run_lf = 1'b1;
    run_ls = 1'b1;
    run_ring = 1'b1;
    repeat (20) @(posedge ck_ring);
    rst_ring_n = 1'b1;
    rst_lane_n = 1'b1;
    repeat (20) @(posedge ck_ring);

    // maps staged over the ring, then committed by one apply pulse
    ring_access(1'b0, 1'b1, 3'd0, 3'd0, {4'd0, map_a}, result, error);
    if (error) fail("MAP_A write refused");
    ring_access(1'b0, 1'b1, 3'd0, 3'd1, {4'd0, map_b}, result, error);
    if (error) fail("MAP_B write refused");
    @(negedge line_clock);
    map_apply = 1'b1;
    @(negedge line_clock);
    map_apply = 1'b0;
    repeat (10) @(posedge ck_ring);
    ring_access(1'b0, 1'b0, 3'd0, 3'd5, 24'd0, result, error);
    if (error || result[19:0] !== map_a) fail($sformatf("COMMITTED_A reads %h, expected %h", result, map_a));
    ring_access(1'b0, 1'b0, 3'd0, 3'd6, 24'd0, result, error);
    if (error || result[19:0] !== map_b) fail($sformatf("COMMITTED_B reads %h, expected %h", result, map_b));

    // line words at the decoder's cadence, driven between rising edges
    lane_checking = 1'b1;
    next = 1;
    cycle = 0;
    while (next <= line_count) begin
      @(negedge line_clock);
      if (cadence(cycle)) begin
        lane_line_data = line_words[next][255:0];
        lane_line_fs = line_words[next][256];
        lane_line_valid = 1'b1;
        arrival[next - 1] = lane_edge + 1;
        next++;
        recent = {recent[1:0], 1'b1};
      end else begin
        lane_line_valid = 1'b0;
        lane_line_fs = 1'b0;
        recent = {recent[1:0], 1'b0};
      end
      cycle++;
    end
    @(negedge line_clock);
    lane_line_valid = 1'b0;
    lane_line_fs = 1'b0;
    repeat (100) @(negedge line_clock);
    lane_checking = 1'b0;

    $display("latency %s: slice words written %0d/%0d, %0d measured, worst %0d cycles at output word %0d", case_name,
             lane_written[0], lane_written[1], lane_measured, lane_worst, lane_worst_word);
    for (int s = 0; s < 2; s++) begin
      if (lane_written[s] < 2 * FRAME_WORDS) begin
        fail($sformatf("slice %0d wrote %0d words, at least %0d expected", s, lane_written[s], 2 * FRAME_WORDS));
      end
    end
    $display("FIGURE latency_lane_cycles %0d", lane_worst);
    if (lane_worst > lane_limit) begin
      fail($sformatf("lane latency %0d cycles is over the limit of %0d", lane_worst, lane_limit));
    end
  endtask

  // CORE PART
  // Every slice gets the same FUNC800 line at offset 0: FAS and MFAS on word 0,
  // random bytes elsewhere, since only the read timing is judged here.
  localparam int CORE_WORDS = 1500;

  logic         read_enable_probe;
  logic [63:0]  read_data_probe;
  assign read_enable_probe = u_top.g_slice[0].u_rbuf.u_sram_low.u_macro.ren_in;
  assign read_data_probe = u_top.g_slice[0].u_rbuf.u_sram_low.u_macro.rdata_out;

  logic [63:0]  read_words [$];
  longint       read_edges [$];
  bit           core_checking = 1'b0;
  bit           port_taken = 1'b1;
  int           core_measured = 0;
  int           core_unmatched = 0;
  longint       core_worst = 0;
  logic [7:0]   core_mfas = 8'd100;
  int           core_word = 0;
  bit           read_pending = 1'b0;

  always @(negedge ck_core) begin
    if (core_checking) begin
      if (read_pending) begin
        read_words.push_back(read_data_probe);
      end
      read_pending = (read_enable_probe === 1'b1);
      if (read_pending) begin
        read_edges.push_back(core_edge + 1);
      end
      if (odu_valid === 1'b1 && port_taken) begin
        match_odu_word();
      end
      port_taken = (odu_valid !== 1'b1) || (odu_ready === 1'b1);
    end
  end

  // The macro read counts as the first stage and the port register as the last.
  task automatic match_odu_word();
    longint cycles;
    while (read_words.size() != 0 && read_words[0] !== odu_data[63:0]) begin
      void'(read_words.pop_front());
      void'(read_edges.pop_front());
      core_unmatched++;
    end
    if (read_words.size() == 0) begin
      fail($sformatf("ODU word %h was never read from slice 0's buffer", odu_data[63:0]));
      return;
    end
    cycles = core_edge - read_edges[0] + 1;
    void'(read_words.pop_front());
    void'(read_edges.pop_front());
    core_measured++;
    if (cycles > core_worst) begin
      core_worst = cycles;
    end
  endtask

  function automatic logic [127:0] core_line_word();
    logic [127:0] word;
    for (int i = 0; i < 4; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    if (core_word == 0) begin
      word[55:0] = {core_mfas, 48'h28_28_28_f6_f6_f6};
    end
    core_word++;
    if (core_word == FRAME_WORDS) begin
      core_word = 0;
      core_mfas++;
    end
    return word;
  endfunction

  task automatic measure_core();
    logic [23:0] result;
    bit          error;
    longint      cycle;
    logic [127:0] word;

    rate_sel = 1'b0;
    run_lf = 1'b1;
    run_ls = 1'b1;
    run_core = 1'b1;
    run_ring = 1'b1;
    repeat (20) @(posedge ck_ring);
    rst_ring_n = 1'b1;
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(posedge ck_ring);

    // enable with FUNC800 selected
    ring_access(1'b1, 1'b1, 3'd0, 3'd0, 24'h000002, result, error);
    if (error) fail("CONTROL write refused");

    core_checking = 1'b1;
    cycle = 0;
    while (core_measured < CORE_WORDS && cycle < 14 * FRAME_WORDS) begin
      @(negedge line_clock);
      if (cadence(cycle)) begin
        word = core_line_word();
        top_line_data = {8{word}};
        top_line_valid = 4'hf;
        recent = {recent[1:0], 1'b1};
      end else begin
        top_line_valid = 4'h0;
        recent = {recent[1:0], 1'b0};
      end
      cycle++;
    end
    core_checking = 1'b0;

    $display("latency core: %0d ODU words measured, %0d reads not seen at the port, worst %0d cycles",
             core_measured, core_unmatched, core_worst);
    if (core_measured < CORE_WORDS) begin
      fail($sformatf("only %0d ODU words measured, %0d expected", core_measured, CORE_WORDS));
    end
    $display("FIGURE latency_core_cycles %0d", core_worst);
    if (core_worst > core_limit) begin
      fail($sformatf("core latency %0d cycles is over the limit of %0d", core_worst, core_limit));
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("lane_limit=%d", lane_limit));
    void'($value$plusargs("core_limit=%d", core_limit));
    void'($value$plusargs("pattern=%d", pattern));
    if (part == "lane") begin
      measure_lane();
    end else if (part == "core") begin
      measure_core();
    end else begin
      fail({"unknown part ", part});
    end
    if (errors != 0) begin
      $display("LATENCY FAIL: %0d errors", errors);
      $fatal(1, "latency_tb failed");
    end
    $display("LATENCY PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $display("LATENCY FAIL: watchdog");
    $fatal(1, "latency_tb watchdog");
  end

endmodule
