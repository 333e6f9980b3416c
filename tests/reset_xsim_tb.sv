`timescale 1ns/1ps

module reset_xsim_tb #(
  parameter int LEVEL = 0                        // 0 = frm_top, 1 = frm_lane
);

  localparam int LANES       = LEVEL == 0 ? 4 : 1;
  localparam int SLICES      = 2 * LANES;
  localparam int FRAME_WORDS = 956;
  localparam int FRAME_BYTES = 16 * FRAME_WORDS;
  localparam int MUXES       = LEVEL == 0 ? 5 : 1;

  localparam real LF_PERIOD   = 0.8889;
  localparam real LS_PERIOD   = 1.1111;
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 5.0;

  // Minimum reset lengths
  localparam real POWER_UP_NS = 9 * RING_PERIOD;
  localparam real RING_NS     = 3 * RING_PERIOD;
  localparam real LANE_NS     = 2.7;
  localparam real CORE_NS     = 3 * CORE_PERIOD;

  // INPUTS
  // Every input is known from time 0. Only the design's own state starts unknown.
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
  logic          map_apply = 1'b0;

  // OUTPUTS
  logic [19:0]   scan_out;
  logic [7:0]    ring_out_data;
  logic          ring_out_sop;
  logic [1023:0] odu_data;
  logic          odu_valid;
  logic [7:0]    odu_fs;
  logic [7:0]    odu_mfs;
  logic [255:0]  wr_data;
  logic [1:0]    wr_valid;
  logic [1:0]    wr_fs;
  logic [1:0]    wr_mfs;
  logic [1:0]    wr_lock;
  logic [15:0]   wr_mfas;
  logic [4:0]    mux_clock;                      // lane clock mux outputs

  if (LEVEL == 0) begin : g_top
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

    assign mux_clock = {dut.u_lane3.u_lane_clk_mux.ck_out, dut.u_lane2.u_lane_clk_mux.ck_out,
                        dut.u_lane1.u_lane_clk_mux.ck_out, dut.u_lane0.u_lane_clk_mux.ck_out,
                        dut.u_lane_clk_mux.ck_out};
    assign wr_data  = '0;
    assign wr_valid = '0;
    assign wr_fs    = '0;
    assign wr_mfs   = '0;
    assign wr_lock  = '0;
    assign wr_mfas  = '0;
  end else begin : g_lane
    logic [3:0] lane_scan_out;

    frm_lane dut (
      .ck_lf         (ck_lf),
      .ck_ls         (ck_ls),
      .ck_ring       (ck_ring),
      .ck_scan       (1'b0),
      .rst_lane_n    (rst_lane_n),
      .rst_ring_n    (rst_ring_n),
      .test_mode     (1'b0),
      .scan_en       (1'b0),
      .scan_in       (4'd0),
      .scan_out      (lane_scan_out),
      .line_data     (line_data[255:0]),
      .line_valid    (line_valid[0]),
      .line_fs       (line_fs[0]),
      .rate_sel      (1'b0),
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

    // Flattened gates keep only the mux output net
`ifdef GATES
    assign mux_clock = {4'b0000, dut.ck_lane};
`else
    assign mux_clock = {4'b0000, dut.u_lane_clk_mux.ck_out};
`endif
    assign scan_out  = {16'd0, lane_scan_out};
    assign odu_data  = '0;
    assign odu_valid = 1'b0;
    assign odu_fs    = '0;
    assign odu_mfs   = '0;
  end

  // OPTIONS
  // A bad run leaves one reset unasserted at power-up with +skip_reset=lane, core or ring.
  // With +stagger the resets rise one after another, the ring's first.
  string skip_reset = "";
  int    timeout_us = 40;
  bit    stagger = 1'b0;

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    stagger = $test$plusargs("stagger");
  end

  // CLOCKS
  initial begin : lf_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.13 + edges * LF_PERIOD / 2.0 - $realtime);
      ck_lf = ~ck_lf;
      edges++;
    end
  end

  initial begin : ls_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.41 + edges * LS_PERIOD / 2.0 - $realtime);
      ck_ls = ~ck_ls;
      edges++;
    end
  end

  initial begin : core_gen
    longint edges;
    edges = 0;
    forever begin
      #(0.27 + edges * CORE_PERIOD / 2.0 - $realtime);
      ck_core = ~ck_core;
      edges++;
    end
  end

  initial begin : ring_gen
    longint edges;
    edges = 0;
    forever begin
      #(1.7 + edges * RING_PERIOD / 2.0 - $realtime);
      ck_ring = ~ck_ring;
      edges++;
    end
  end

  // RESULT
  int errors = 0;

  task automatic finish_run();
    report_checks();
    if (errors == 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL (%0d errors)", errors);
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

  // X CHECKS
  // Control outputs must be known at every edge of any clock and at every
  // change after the power-up reset. Data may be unknown only while its valid
  // is low, as seen at the rising edge of its own clock.
  localparam int OUTPUTS = 14;

  string output_name [OUTPUTS] = '{"odu_valid", "odu_fs", "odu_mfs", "ring_out_sop", "ring_out_data", "scan_out",
                                   "wr_valid", "wr_fs", "wr_mfs", "wr_lock", "wr_mfas", "lane clock muxes",
                                   "odu_data while odu_valid", "wr_data while wr_valid"};
  int  samples [OUTPUTS];
  bit  watching = 1'b0;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) samples[i] = 0;
  end

  task automatic check_known(input int index, input logic [1023:0] value, input int width);
    for (int b = 0; b < width; b++) begin
      if (value[b] !== 1'b0 && value[b] !== 1'b1) begin
        fail($sformatf("%s bit %0d is %b after the power-up reset", output_name[index], b, value[b]));
      end
    end
    samples[index]++;
  endtask

  task automatic check_controls();
    if (!watching) return;
    if (LEVEL == 0) begin
      check_known(0, 1024'(odu_valid), 1);
      check_known(1, 1024'(odu_fs), 8);
      check_known(2, 1024'(odu_mfs), 8);
      check_known(5, 1024'(scan_out), 20);
    end else begin
      check_known(5, 1024'(scan_out), 4);
      check_known(6, 1024'(wr_valid), 2);
      check_known(7, 1024'(wr_fs), 2);
      check_known(8, 1024'(wr_mfs), 2);
      check_known(9, 1024'(wr_lock), 2);
      check_known(10, 1024'(wr_mfas), 16);
    end
    check_known(3, 1024'(ring_out_sop), 1);
    check_known(4, 1024'(ring_out_data), 8);
    check_known(11, 1024'(mux_clock), MUXES);
  endtask

  always @(odu_valid or odu_fs or odu_mfs or ring_out_sop or ring_out_data or scan_out or wr_valid or wr_fs
           or wr_mfs or wr_lock or wr_mfas or mux_clock) begin
    check_controls();
  end

  always @(negedge ck_lf) check_controls();
  always @(negedge ck_core) check_controls();
  always @(negedge ck_ring) check_controls();

  int odu_transfers = 0;
  int wr_words = 0;

  always @(posedge ck_core) begin
    if (watching && LEVEL == 0 && odu_valid === 1'b1) begin
      check_known(12, odu_data, 1024);
      odu_transfers++;
    end
  end

  always @(posedge mux_clock[0]) begin
    if (watching && LEVEL == 1) begin
      for (int s = 0; s < 2; s++) begin
        if (wr_valid[s] === 1'b1) begin
          check_known(13, 1024'(wr_data[128 * s +: 128]), 128);
          wr_words++;
        end
      end
    end
  end

  task automatic report_checks();
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] > 0) begin
        $display("XCHECK %-25s known in %0d samples", output_name[i], samples[i]);
      end
    end
  endtask

  // LINE TRAFFIC
  // FUNC800 frames with FAS and MFAS in place and known filler bytes, 3 valid
  // words in 4. The slices start at different byte lanes.
  int  lead [8] = '{0, 13, 30, 7, 44, 11, 21, 59};
  bit  traffic_on = 1'b0;
  int  word_pointer [4];
  int  frame_count [4];
  int  cadence [4];

  function automatic logic [7:0] line_byte(input int s, input int index, input int mfas);
    int position;
    position = (index - lead[s] + FRAME_BYTES) % FRAME_BYTES;
    if (position < 3) return 8'hf6;
    if (position < 6) return 8'h28;
    if (position == 6) return 8'(mfas);
    return 8'(position * 13 + s * 5 + 1);
  endfunction

  initial begin
    for (int k = 0; k < 4; k++) begin
      word_pointer[k] = 0;
      frame_count[k] = 0;
      cadence[k] = k;
    end
  end

  always @(posedge ck_lf) begin
    #(0.2);
    for (int k = 0; k < LANES; k++) begin
      if (traffic_on && cadence[k] != 3) begin
        for (int half = 0; half < 2; half++) begin
          for (int j = 0; j < 16; j++) begin
            line_data[256 * k + 128 * half + 8 * j +: 8] = line_byte(2 * k + half, 16 * word_pointer[k] + j,
                                                                    (frame_count[k] + 100) % 256);
          end
        end
        line_valid[k] = 1'b1;
        line_fs[k] = word_pointer[k] == 0;
        word_pointer[k] = (word_pointer[k] + 1) % FRAME_WORDS;
        if (word_pointer[k] == 0) frame_count[k]++;
      end else begin
        line_valid[k] = 1'b0;
        line_fs[k] = 1'b0;
      end
      cadence[k] = (cadence[k] + 1) % 4;
    end
  end

  // RING
  logic [7:0] response [5];
  int         response_index = 0;
  int         response_count = 0;

  always @(posedge ck_ring) begin
    if (ring_out_sop === 1'b1) begin
      response[0] = ring_out_data;
      response_index = 1;
    end else if (response_index != 0) begin
      response[response_index] = ring_out_data;
      response_index = (response_index + 1) % 5;
      if (response_index == 0) response_count++;
    end
  end

  task automatic ring_access(input bit write, input int hop, input int address, input logic [23:0] data,
                             output logic [23:0] value, output bit error);
    logic [7:0] packet [5];
    int         count_sent;
    int         waited;
    packet[0] = {write, 1'b0, 3'(hop), 3'(address)};
    packet[1] = 8'd0;
    packet[2] = data[7:0];
    packet[3] = data[15:8];
    packet[4] = data[23:16];
    count_sent = response_count;
    for (int i = 0; i < 5; i++) begin
      @(negedge ck_ring);
      ring_in_sop = i == 0;
      ring_in_data = packet[i];
    end
    @(negedge ck_ring);
    ring_in_sop = 1'b0;
    ring_in_data = 8'd0;
    waited = 0;
    while (response_count == count_sent) begin
      @(negedge ck_ring);
      waited++;
      if (waited > 20) fail($sformatf("no ring response to hop %0d register %0d", hop, address));
    end
    error = response[1][7];
    value = {response[4], response[3], response[2]};
  endtask

  // Every register of every node is read, including addresses that do not exist.
  task automatic read_all_registers();
    logic [23:0] value;
    bit          error;
    for (int hop = 0; hop < (LEVEL == 0 ? 5 : 1); hop++) begin
      for (int address = 0; address < 8; address++) begin
        if (LEVEL == 1 || hop > 0 || address <= 4) begin
          ring_access(1'b0, hop, address, 24'd0, value, error);
        end
      end
    end
  endtask

  task automatic wait_lock();
    logic [23:0] value;
    bit          error;
    real         start;
    start = $realtime;
    if (LEVEL == 0) begin
      do begin
        ring_access(1'b0, 0, 1, 24'd0, value, error);
        if ($realtime - start > 6000.0) fail($sformatf("STATUS wr_lock %b after 6 us of traffic", value[7:0]));
      end while (value[7:0] !== 8'hff);
    end else begin
      while (wr_lock !== 2'b11) begin
        @(posedge ck_lf);
        if ($realtime - start > 6000.0) fail($sformatf("wr_lock %b after 6 us of traffic", wr_lock));
      end
    end
  endtask

  task automatic pulse_reset(input int which, input real length);
    case (which)
      0: rst_lane_n = 1'b0;
      1: rst_core_n = 1'b0;
      2: rst_ring_n = 1'b0;
      default: begin
        rst_lane_n = 1'b0;
        rst_ring_n = 1'b0;
      end
    endcase
    #(length);
    rst_lane_n = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin : main_sequence
    logic [23:0] value;
    bit          error;
    real         start;

    // Power-up: all resets at their common minimum with every clock running
    if (skip_reset == "lane") rst_lane_n = 1'b1;
    if (skip_reset == "core") rst_core_n = 1'b1;
    if (skip_reset == "ring") rst_ring_n = 1'b1;
    #(POWER_UP_NS);
    rst_ring_n = 1'b1;
    if (stagger) #(7.3);
    rst_lane_n = 1'b1;
    if (stagger) #(5.8);
    rst_core_n = 1'b1;
    watching = 1'b1;
    check_controls();

    // Registers from the 4th ring cycle on, and a committed map load in the partition
    repeat (3) @(posedge ck_ring);
    read_all_registers();
    if (LEVEL == 1) begin
      @(posedge mux_clock[0]);
      #(0.2);
      map_apply = 1'b1;
      @(posedge mux_clock[0]);
      #(0.2);
      map_apply = 1'b0;
    end

    // Traffic to lock, and a release at the top
    traffic_on = 1'b1;
    wait_lock();
    if (LEVEL == 0) begin
      ring_access(1'b1, 0, 0, 24'h000002, value, error);
      start = $realtime;
      while (odu_transfers < 300) begin
        @(posedge ck_core);
        if ($realtime - start > 6000.0) fail($sformatf("%0d ODU words within 6 us of enable", odu_transfers));
      end
    end else begin
      while (wr_words < 600) @(posedge ck_lf);
    end

    // Each reset alone at its minimum, in traffic, then the configuration reset
    pulse_reset(0, LANE_NS);
    #(300.0);
    if (LEVEL == 0) begin
      pulse_reset(1, CORE_NS);
      #(300.0);
    end
    pulse_reset(2, RING_NS);
    repeat (3) @(posedge ck_ring);
    ring_access(1'b0, 0, 0, 24'd0, value, error);
    #(300.0);
    pulse_reset(3, POWER_UP_NS);
    #(300.0);
    read_all_registers();

    $display("FIGURE odu_words_checked %0d", odu_transfers);
    $display("FIGURE wr_words_checked %0d", wr_words);
    finish_run();
  end

endmodule
