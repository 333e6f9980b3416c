`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int TOP = 0;
  localparam int CHAINS = TOP ? 20 : 4;
  localparam int MAX_CYCLES = 16384;

  // CLOCKS
  // CK_SCAN rises at 5 ns and every 10 ns after. The functional clocks run at their own periods
  // unless +hold_clocks is given, since the clock muxes and selects must keep them off every tree.
  logic ck_scan = 1'b0;
  logic ck_lf = 1'b0;
  logic ck_ls = 1'b0;
  logic ck_core = 1'b0;
  logic ck_ring = 1'b0;
  bit   hold_clocks;

  always #5.0 ck_scan = ~ck_scan;

  initial begin : functional_clocks
    hold_clocks = $test$plusargs("hold_clocks");
    if (!hold_clocks) begin
      fork
        forever #0.4444 ck_lf = ~ck_lf;
        forever #0.5556 ck_ls = ~ck_ls;
        forever #0.5 ck_core = ~ck_core;
        forever #2.5 ck_ring = ~ck_ring;
      join_none
    end
  end

  // STATIC INPUTS
  // The resets stay asserted at the pins: the synchronizers hold them deasserted under test_mode.
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic              rate_sel = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE
  if (TOP) begin : g_top
    frm_top dut (
      .ck_lf         (ck_lf),
      .ck_ls         (ck_ls),
      .ck_core       (ck_core),
      .ck_ring       (ck_ring),
      .ck_scan       (ck_scan),
      .rst_lane_n    (1'b0),
      .rst_core_n    (1'b0),
      .rst_ring_n    (1'b0),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .line_data     (1024'd0),
      .line_valid    (4'd0),
      .line_fs       (4'd0),
      .odu_data      (),
      .odu_valid     (),
      .odu_ready     (1'b0),
      .odu_fs        (),
      .odu_mfs       (),
      .ring_in_data  (8'd0),
      .ring_in_sop   (1'b0),
      .ring_out_data (),
      .ring_out_sop  ()
    );
  end else begin : g_lane
    frm_lane dut (
      .ck_lf         (ck_lf),
      .ck_ls         (ck_ls),
      .ck_ring       (ck_ring),
      .ck_scan       (ck_scan),
      .rst_lane_n    (1'b0),
      .rst_ring_n    (1'b0),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .line_data     (256'd0),
      .line_valid    (1'b0),
      .line_fs       (1'b0),
      .rate_sel      (rate_sel),
      .map_apply     (1'b0),
      .wr_data       (),
      .wr_valid      (),
      .wr_fs         (),
      .wr_mfs        (),
      .wr_lock       (),
      .wr_mfas       (),
      .ring_in_data  (8'd0),
      .ring_in_sop   (1'b0),
      .ring_out_data (),
      .ring_out_sop  ()
    );
  end

  // PROBES
  // The module is generated from the chain lists of the netlist under test.
  scan_shift_probes probes ();

  // SHIFT
  // Word t of the pattern is on scan_in at the rising edge of cycle t, and scan_out is sampled
  // 1 ns before that edge, so a chain of L stages shows word t - L in cycle t.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  string             pattern_file;
  string             result_file;
  string             state_file;    // read by the generated probes of every chain flop
  int                result;
  event              shift_done;

  initial begin : shift
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL bench: +cycles=N missing or out of 1..%0d", MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file)
        || !$value$plusargs("state=%s", state_file)) begin
      $display("FAIL bench: +pattern=FILE, +result=FILE and +state=FILE are required");
      $finish;
    end
    for (int t = 0; t < cycles; t++) begin
      pattern[t] = 'x;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    if ((^pattern[cycles - 1]) === 1'bx) begin
      $display("FAIL bench: %s holds fewer than %0d words", pattern_file, cycles);
      $finish;
    end
    result = $fopen(result_file, "w");
    if (result == 0) begin
      $display("FAIL bench: cannot write %s", result_file);
      $finish;
    end

    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #4;
      $fdisplay(result, "%b", scan_out);
      @(negedge ck_scan);
    end
    $fclose(result);
    -> shift_done;
    #1;
    $display("SCAN SHIFT DONE %0d chains %0d cycles functional clocks %s", CHAINS, cycles,
             hold_clocks ? "held" : "running");
    $finish;
  end

endmodule
