// Extra bench of frm_lane: the slice status registers while one slice is in frame and the
// other is not (interface, lane node registers STATUS_A and STATUS_B). Bit 0 reads in frame,
// and bits 17:4 read the FAS position captured when the slice went in frame, or 0 while the
// slice is out of frame. The runs:
//   +test=slice_a_only  slice b never shows a good FAS; slice a goes in frame
//   +test=loss_a        both slices go in frame, then slice a loses frame to five errored FAS
// FUNC800 line clock, nominal cadence, the ring on CK_RING.
`timescale 1ns/1ps

module frm_lane_extra_tb;
  import frm_extra_pkg::*;

  localparam int STATUS_A = 2;
  localparam int STATUS_B = 3;

  // PORTS
  logic         ck_lf = 1'b0;
  logic         ck_ls = 1'b0;
  logic         ck_ring = 1'b0;
  logic         ck_scan = 1'b0;
  logic         rst_lane_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic [255:0] line_data = '0;
  logic         line_valid = 1'b0;
  logic         line_fs = 1'b0;
  logic         rate_sel = 1'b0;
  logic         map_apply = 1'b0;
  logic [255:0] wr_data;
  logic [1:0]   wr_valid;
  logic [1:0]   wr_fs;
  logic [1:0]   wr_mfs;
  logic [1:0]   wr_lock;
  logic [15:0]  wr_mfas;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_sop = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_sop;

  frm_lane dut (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .line_data     (line_data),
    .line_valid    (line_valid),
    .line_fs       (line_fs),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data),
    .wr_valid      (wr_valid),
    .wr_fs         (wr_fs),
    .wr_mfs        (wr_mfs),
    .wr_lock       (wr_lock),
    .wr_mfas       (wr_mfas),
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
    #(1.3);
    forever #(ring_period / 2.0) ck_ring = ~ck_ring;
  end

  initial begin
    #(1.7);
    forever #(scan_period / 2.0) ck_scan = ~ck_scan;
  end

  // LINE DRIVER
  // Inputs change on the falling edge. line_fs marks every 956th valid word from the first,
  // so the FAS position stays the same from frame to frame.
  bit  traffic_on = 1'b0;
  int  lane_words = 0;
  int  fs_index = 0;
  real cadence_ratio;

  always @(negedge ck_lf) begin
    logic [255:0] data;
    bit valid;
    bit fs;
    valid = 1'b0;
    fs = 1'b0;
    if (traffic_on)
      valid = cadence_next(0, cadence_ratio);
    if (valid) begin
      fs = (lane_words % FRAME_WORDS) == 0;
      fs_index = fs ? 0 : fs_index + 1;
      lane_words++;
      data[127:0] = next_word(0, fs_index);
      data[255:128] = next_word(1, fs_index);
    end else begin
      for (int i = 0; i < 16; i++)
        data[16*i +: 16] = 16'(payload_byte(9, lane_words, i) * 257 + i);
    end
    line_data = data;
    line_valid = valid;
    line_fs = fs;
  end

  // RING
  // One packet at a time. It is sent on falling edges of CK_RING, and its response is
  // collected from ring_out on falling edges as well.
  bit         ring_busy = 1'b0;
  int         ring_tx_index = -1;
  bit         ring_tx_write;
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
      ring_in_data = ring_byte(ring_tx_write, 0, ring_tx_address, ring_tx_data, ring_tx_index);
      ring_tx_index = (ring_tx_index == 4) ? -1 : ring_tx_index + 1;
    end else begin
      ring_in_sop = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  // Scenario code waits by delays only, never on a clock edge.
  task automatic ring_read(int address, output int data);
    realtime start;
    ring_done = 1'b0;
    ring_tx_write = 1'b0;
    ring_tx_address = address;
    ring_tx_data = 0;
    ring_tx_index = 0;
    start = $realtime;
    while (!ring_done) begin
      if ($realtime - start > 30 * ring_period) begin
        fail($sformatf("no ring response to a read of register %0d", address));
        finish_run();
      end
      #(ring_period);
    end
    if (ring_rx[0] != {1'b0, 1'b1, 3'd0, 3'(address)} || ring_rx[1] != 8'h00)
      fail($sformatf("ring response %02h %02h to a read of register %0d", ring_rx[0], ring_rx[1], address));
    data = {8'h00, ring_rx[4], ring_rx[3], ring_rx[2]};
  endtask

  // STATUS CHECKS
  task automatic check_status(int slice, bit in_frame, string after);
    int data;
    string name;
    name = (slice == 0) ? "STATUS_A" : "STATUS_B";
    ring_read(STATUS_A + slice, data);
    note($sformatf("%s reads %05h %s", name, data, after));
    if (data[0] != in_frame)
      fail($sformatf("%s reads %05h %s, slice %s expected", name, data, after,
                     in_frame ? "in frame" : "out of frame"));
    if (in_frame && data[17:4] != 14'(fas_position[slice]))
      fail($sformatf("%s gives FAS position %0d %s, %0d expected", name, data[17:4], after, fas_position[slice]));
    if (!in_frame && data[17:4] != 14'd0)
      fail($sformatf("%s gives FAS position %0d %s while out of frame, 0 expected", name, data[17:4], after));
    if (!in_frame && data[1])
      fail($sformatf("%s reads %05h %s, multiframe lock without frame", name, data, after));
    if (data[23:18] != 6'd0 || data[3:2] != 2'd0)
      fail($sformatf("%s reads %05h %s, reserved bits set", name, data, after));
  endtask

  task automatic wait_fas(int slice, int count, real timeout_ns);
    realtime start;
    start = $realtime;
    while (fas_count[slice] < count) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("bench: slice %0d sent no FAS %0d within %0.0f ns", slice, count, timeout_ns));
        finish_run();
      end
      #(1.0);
    end
  endtask

  task automatic power_on();
    rst_lane_n = 1'b0;
    rst_ring_n = 1'b0;
    #(61.7);
    rst_lane_n = 1'b1;
    rst_ring_n = 1'b1;
    #(4 * ring_period);
  endtask

  // Slice a has its FAS across two line words (offset 11), slice b inside one (offset 3).
  task automatic start_traffic();
    cadence_ratio = FRAME_WORDS * lf_period / FRAME_NS;
    if (cadence_ratio > 0.75)
      cadence_ratio = 0.75;
    start_cadence(0);
    start_slice(0, 20, 16 * 7 + 11);
    start_slice(1, 20, 16 * 9 + 3);
    lane_words = 0;
    fs_index = 0;
    traffic_on = 1'b1;
  endtask

  // SCENARIOS
  task automatic test_slice_a_only();
    power_on();
    fas_bad[1] = 1'b1;
    start_traffic();
    wait_fas(0, 3, 4 * FRAME_NS);
    #(300);
    check_status(0, 1'b1, "with slice b never in frame");
    check_status(1, 1'b0, "with slice b never in frame");
  endtask

  task automatic test_loss_a();
    int count;
    power_on();
    start_traffic();
    wait_fas(0, 3, 4 * FRAME_NS);
    wait_fas(1, 3, 4 * FRAME_NS);
    #(300);
    check_status(0, 1'b1, "with both slices in frame");
    check_status(1, 1'b1, "with both slices in frame");

    // every FAS of slice a from the next frame on is errored
    count = fas_count[0];
    wait_fas(0, count + 1, 2 * FRAME_NS);
    #(100);
    fas_bad[0] = 1'b1;
    note("slice a sends errored FAS from its next frame");
    wait_fas(0, count + 7, 8 * FRAME_NS);
    #(300);
    check_status(0, 1'b0, "after six errored FAS of slice a");
    check_status(1, 1'b1, "after six errored FAS of slice a");
  endtask

  // MAIN
  string test = "slice_a_only";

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
      "slice_a_only": test_slice_a_only();
      "loss_a":       test_loss_a();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
