// Extra bench of frm_top. The runs:
//   +test=arm_skew      The target is two ahead of the most advanced slice's MFAS when the arm is
//                       captured (specification, Target and writers), also while slice 0 is still
//                       one MFAS behind the leading slice. Three arms: before the leading frame
//                       start, inside the skew of one frame start, and after every slice's start.
//   +test=status_split  Every slice's STATUS (interface, lane node registers) while one slice of
//                       a lane is in frame and the other is not: slice 5 never sees a good FAS,
//                       and later slice 0 loses frame.
// FUNC800 line clock, nominal cadence, odu_ready always high.
`timescale 1ns/1ps

module frm_top_extra_tb;
  import frm_extra_pkg::*;

  // RING ADDRESSES
  localparam int TOP = 0;
  localparam int CONTROL = 0;
  localparam int STATUS = 1;
  localparam int TARGET = 3;
  localparam int STATUS_A = 2;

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

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endfunction

  // CLOCKS
  real lf_period = 0.8889;
  real ls_period = 1.1111;
  real core_period = 1.0;
  real ring_period = 5.0;
  real scan_period = 10.0;

  initial begin
    #(0.113);
    forever #(lf_period / 2.0) ck_lf = ~ck_lf;
  end

  initial begin
    #(0.271);
    forever #(ls_period / 2.0) ck_ls = ~ck_ls;
  end

  initial begin
    #(0.437);
    forever #(core_period / 2.0) ck_core = ~ck_core;
  end

  initial begin
    #(1.3);
    forever #(ring_period / 2.0) ck_ring = ~ck_ring;
  end

  initial begin
    #(1.7);
    forever #(scan_period / 2.0) ck_scan = ~ck_scan;
  end

  // LINE DRIVER
  // Inputs change on the falling edge. Each lane marks every 956th valid word from its first
  // with line_fs, so a slice's FAS position stays the same from frame to frame.
  bit  traffic_on = 1'b0;
  int  lane_words [LANES];
  int  fs_index [LANES];
  real cadence_ratio;

  always @(negedge ck_lf) begin
    logic [1023:0] data;
    logic [3:0] valid;
    logic [3:0] fs;
    for (int k = 0; k < LANES; k++) begin
      valid[k] = traffic_on ? cadence_next(k, cadence_ratio) : 1'b0;
      fs[k] = 1'b0;
      if (valid[k]) begin
        fs[k] = (lane_words[k] % FRAME_WORDS) == 0;
        fs_index[k] = fs[k] ? 0 : fs_index[k] + 1;
        lane_words[k]++;
        data[256*k +: 128] = next_word(2 * k, fs_index[k]);
        data[256*k + 128 +: 128] = next_word(2 * k + 1, fs_index[k]);
      end else begin
        for (int i = 0; i < 16; i++)
          data[256*k + 16*i +: 16] = 16'(payload_byte(9 + k, lane_words[k], i) * 257 + i);
      end
    end
    line_data = data;
    line_valid = valid;
    line_fs = fs;
  end

  // ODU SIDE
  // The first word with odu_fs after a release is word 0 of the target frame, which carries
  // each slice's MFAS in byte 6.
  bit         watch_release = 1'b0;
  bit         release_seen = 1'b0;
  logic [7:0] release_mfas [SLICES];

  always @(negedge ck_core) begin
    if (watch_release && !release_seen && odu_valid && odu_ready && odu_fs != 8'h00) begin
      release_seen = 1'b1;
      for (int s = 0; s < SLICES; s++)
        release_mfas[s] = odu_data[128*s + 48 +: 8];
    end
  end

  // RING
  // One packet at a time, sent on falling edges of CK_RING; its response is collected from
  // ring_out on falling edges as well.
  int         ring_tx_index = -1;
  bit         ring_tx_write;
  int         ring_tx_hop;
  int         ring_tx_address;
  int         ring_tx_data;
  int         ring_rx_index = -1;
  logic [7:0] ring_rx [5];
  bit         ring_done = 1'b0;

  always @(negedge ck_ring) begin
    if (ring_rx_index < 0 && ring_out_sop)
      ring_rx_index = 0;
    if (ring_rx_index >= 0) begin
      ring_rx[ring_rx_index] = ring_out_data;
      ring_rx_index++;
      if (ring_rx_index == 5) begin
        ring_rx_index = -1;
        ring_done = 1'b1;
      end
    end
    if (ring_tx_index >= 0) begin
      ring_in_sop = ring_tx_index == 0;
      ring_in_data = ring_byte(ring_tx_write, ring_tx_hop, ring_tx_address, ring_tx_data, ring_tx_index);
      ring_tx_index = (ring_tx_index == 4) ? -1 : ring_tx_index + 1;
    end else begin
      ring_in_sop = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  // Scenario code waits by delays only, never on a clock edge.
  task automatic ring_access(bit write, int hop, int address, int data_in, output int data);
    realtime start;
    ring_done = 1'b0;
    ring_tx_write = write;
    ring_tx_hop = hop;
    ring_tx_address = address;
    ring_tx_data = data_in;
    ring_tx_index = 0;
    start = $realtime;
    while (!ring_done) begin
      if ($realtime - start > 30 * ring_period) begin
        fail($sformatf("no ring response to hop %0d register %0d", hop, address));
        finish_run();
      end
      #(ring_period);
    end
    if (ring_rx[0] != {write, 1'b1, 3'd0, 3'(address)} || ring_rx[1] != 8'h00)
      fail($sformatf("ring response %02h %02h to hop %0d register %0d", ring_rx[0], ring_rx[1], hop, address));
    data = {8'h00, ring_rx[4], ring_rx[3], ring_rx[2]};
  endtask

  task automatic ring_read(int hop, int address, output int data);
    ring_access(1'b0, hop, address, 0, data);
  endtask

  task automatic ring_write(int hop, int address, int data_in);
    int data;
    ring_access(1'b1, hop, address, data_in, data);
  endtask

  function automatic int lane_hop(int lane);
    return 4 - lane;
  endfunction

  // SCENARIO HELPERS
  task automatic power_on();
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(61.7);
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * ring_period);
    odu_ready = 1'b1;
  endtask

  task automatic start_traffic(int first_mfas, input int lead_bytes [SLICES]);
    string layout;
    cadence_ratio = FRAME_WORDS * lf_period / FRAME_NS;
    if (cadence_ratio > 0.75)
      cadence_ratio = 0.75;
    layout = "";
    for (int k = 0; k < LANES; k++) begin
      start_cadence(k);
      lane_words[k] = 0;
      fs_index[k] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      start_slice(s, first_mfas, lead_bytes[s]);
      layout = {layout, $sformatf(" %0d", lead_bytes[s])};
    end
    traffic_on = 1'b1;
    note($sformatf("FUNC800 traffic from MFAS %0d, lead bytes per slice:%s", first_mfas, layout));
  endtask

  task automatic wait_fas(int slice, int count, real timeout_ns);
    realtime start;
    start = $realtime;
    while (fas_count[slice] < count) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("bench: slice %0d sent no FAS %0d within %0.0f ns", slice, count, timeout_ns));
        finish_run();
      end
      #(0.5);
    end
  endtask

  task automatic wait_status(logic [10:0] mask, logic [10:0] value, real timeout_ns, string what);
    int status;
    realtime start;
    start = $realtime;
    forever begin
      ring_read(TOP, STATUS, status);
      if ((status[10:0] & mask) == value)
        break;
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("STATUS %03h: %s not seen within %0.0f ns", status, what, timeout_ns));
        finish_run();
      end
      #(50);
    end
  endtask

  // MFAS of the most advanced slice on the line at a moment of the last frame
  function automatic int most_advanced_at(realtime moment);
    int most;
    int mfas;
    most = -1;
    for (int s = 0; s < SLICES; s++) begin
      mfas = mfas_at(s, moment);
      if (most < 0 || ((mfas - most) & 255) < 128)
        most = mfas;
    end
    return most;
  endfunction

  // ARM AND TARGET
  // The capture that follows an enable write takes the MFAS of the last word at the partitions'
  // write outputs. Those words left the line port 21.3 to 30.7 ns after the write was posted
  // (the arm window probe of tests/bench_faults.py), and the bench allows 15 to 40 ns. Each arm
  // is placed so that no slice starts a frame of a new most advanced MFAS in that window, so the
  // target is exact.
  localparam real ARM_SEEN_FIRST = 15.0;
  localparam real ARM_SEEN_LAST = 40.0;

  realtime arm_posted = -1.0;

  task automatic arm_and_check(string where);
    int expected;
    int late;
    int target;
    arm_posted = $realtime;
    release_seen = 1'b0;
    watch_release = 1'b1;
    ring_write(TOP, CONTROL, 32'h2);
    #(arm_posted + 60.0 - $realtime);
    expected = (most_advanced_at(arm_posted + ARM_SEEN_FIRST) + 2) & 255;
    late = (most_advanced_at(arm_posted + ARM_SEEN_LAST) + 2) & 255;
    if (late != expected)
      fail($sformatf("bench: an arm %s has a frame start in its window (target %0d or %0d)", where, expected,
                     late));
    note($sformatf("arm %s: slice 0 at MFAS %0d and the leading slice at %0d, target %0d expected", where,
                   mfas_at(0, arm_posted + ARM_SEEN_FIRST), most_advanced_at(arm_posted + ARM_SEEN_FIRST),
                   expected));

    // TARGET is read after a STATUS read that shows the arm
    wait_status(11'h1FF, 11'h1FF, 2 * FRAME_NS, "arm with every slice locked");
    ring_read(TOP, TARGET, target);
    if (target != expected)
      fail($sformatf("TARGET reads %0d after an arm %s, %0d expected", target, where, expected));

    // the release starts with word 0 of the target frame in every slice
    while (!release_seen) begin
      if ($realtime - arm_posted > 5 * FRAME_NS) begin
        fail($sformatf("no release within %0.0f ns of an arm %s", 5 * FRAME_NS, where));
        finish_run();
      end
      #(10);
    end
    for (int s = 0; s < SLICES; s++)
      if (release_mfas[s] != 8'(expected))
        fail($sformatf("release word 0 of slice %0d carries MFAS %0d after an arm %s, %0d expected", s,
                       release_mfas[s], where, expected));
    watch_release = 1'b0;

    // the enable is cleared and the arm falls before the next arm
    ring_write(TOP, CONTROL, 32'h0);
    wait_status(11'h100, 11'h000, FRAME_NS, "arm low after the enable was cleared");
  endtask

  // SCENARIOS
  // Slice 3 leads with 37 bytes before its first frame; slice 0 starts 44 words later, about
  // 53 ns at the nominal cadence. The other slices lie between.
  task automatic test_arm_skew();
    int leads [SLICES];
    int leader;
    realtime next_start;
    real phases [3];
    string names [3];
    leader = 3;
    leads = '{16 * 46 + 5, 16 * 20 + 9, 16 * 31 + 14, 16 * 2 + 5, 16 * 12 + 1, 16 * 40 + 7, 16 * 27 + 0,
              16 * 8 + 12};
    phases = '{-80.0, 0.0, 85.0};
    names = '{"80 ns before the leading frame start", "at the leading frame start, slice 0 a frame behind",
              "85 ns after the leading frame start"};
    power_on();
    ring_write(TOP, CONTROL, 32'h0);
    start_traffic(40, leads);
    wait_status(11'h0FF, 11'h0FF, 5 * FRAME_NS, "every slice locked");
    for (int p = 0; p < 3; p++) begin
      // next leading frame start, at least 150 ns away
      next_start = fas_time[leader] + FRAME_NS;
      while (next_start + phases[p] < $realtime + 150.0)
        next_start += FRAME_NS;
      if (phases[p] < 0.0) begin
        #(next_start + phases[p] - $realtime);
      end else begin
        // wait for the leading slice's FAS word itself, then the phase
        wait_fas(leader, fas_count[leader] + 1, 2 * FRAME_NS);
        if (phases[p] > 0.0)
          #(phases[p]);
      end
      arm_and_check(names[p]);
    end
  endtask

  // Slice 5 (b of lane 2) never sees a good FAS. Once the others are in frame, slice 0 (a of
  // lane 0) sends errored FAS and loses frame at the fifth.
  task automatic check_slices(logic [7:0] in_frame, string after);
    int data;
    for (int s = 0; s < SLICES; s++) begin
      ring_read(lane_hop(s / 2), STATUS_A + s % 2, data);
      if (data[0] != in_frame[s])
        fail($sformatf("STATUS of slice %0d reads %05h %s, %s expected", s, data, after,
                       in_frame[s] ? "in frame" : "out of frame"));
      else if (in_frame[s] && data[17:4] != 14'(fas_position[s]))
        fail($sformatf("STATUS of slice %0d gives FAS position %0d %s, %0d expected", s, data[17:4], after,
                       fas_position[s]));
      else if (!in_frame[s] && data[17:4] != 14'd0)
        fail($sformatf("STATUS of slice %0d gives FAS position %0d %s while out of frame, 0 expected", s,
                       data[17:4], after));
    end
    note($sformatf("STATUS of every slice read %s", after));
  endtask

  task automatic test_status_split();
    int leads [SLICES];
    int count;
    leads = '{16 * 7 + 11, 16 * 9 + 3, 16 * 20 + 14, 16 * 3 + 0, 16 * 15 + 6, 16 * 11 + 12, 16 * 5 + 9,
              16 * 18 + 2};
    power_on();
    ring_write(TOP, CONTROL, 32'h0);
    fas_bad[5] = 1'b1;
    start_traffic(90, leads);
    for (int s = 0; s < SLICES; s++)
      wait_fas(s, 3, 5 * FRAME_NS);
    #(300);
    check_slices(8'b1101_1111, "with slice 5 never in frame");

    count = fas_count[0];
    wait_fas(0, count + 1, 2 * FRAME_NS);
    #(100);
    fas_bad[0] = 1'b1;
    note("slice 0 sends errored FAS from its next frame");
    wait_fas(0, count + 7, 8 * FRAME_NS);
    #(300);
    check_slices(8'b1101_1110, "after six errored FAS of slice 0");
  endtask

  // MAIN
  string test = "arm_skew";

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", lf_period));
    build_keystream();
    for (int s = 0; s < SLICES; s++)
      fas_bad[s] = 1'b0;
    fork
      begin
        #(20000.0);
        fail($sformatf("watchdog: %s still running at 20000 ns", test));
        finish_run();
      end
    join_none
    note($sformatf("test %s line clock %0.4f ns", test, lf_period));
    case (test)
      "arm_skew":     test_arm_skew();
      "status_split": test_status_split();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
