// Frame parser top with four lane partitions, eight reassembly buffers and the common release.
module frm_top (
  // CLOCKS AND RESETS
  input  logic          ck_lf,
  input  logic          ck_ls,
  input  logic          ck_core,
  input  logic          ck_ring,
  input  logic          ck_scan,
  input  logic          rst_lane_n,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]   scan_in,           // bits 19:16 are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]   scan_out,

  // LINE
  input  logic [1023:0] line_data,
  input  logic [3:0]    line_valid,
  input  logic [3:0]    line_fs,

  // ODU
  output logic [1023:0] odu_data,
  output logic          odu_valid,
  input  logic          odu_ready,
  output logic [7:0]    odu_fs,
  output logic [7:0]    odu_mfs,

  // RING
  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_sop,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_sop
);

  logic          lane_clock;
  logic          core_clock;
  logic          ring_clock;
  logic          ring_rst_n;
  logic          ring_lane_rst_n;
  logic          ring_cfg_rst_n;
  logic          lane_rst_n;
  logic          lane_ring_rst_n;
  logic          lane_cfg_rst_n;
  logic          core_rst_n;
  logic          rate_sel;
  logic          enable;
  logic          apply_request;
  logic          apply_done;
  logic          map_apply;
  logic [7:0]    chain_data [4];           // ring bytes entering u_lane0..3
  logic          chain_sop [4];
  logic [1023:0] wr_data;
  logic [7:0]    wr_valid;
  logic [7:0]    wr_fs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]    wr_mfs;                   // multiframe starts are counted on the read side
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]    wr_lock;
  logic [63:0]   wr_mfas;
  logic          armed;
  logic [7:0]    target;
  logic [7:0]    target_before;
  logic [6:0]    read_gray_sync;
  logic [7:0]    align_flag;
  logic [7:0]    overflow;
  logic [55:0]   write_gray;
  logic          arm;
  logic          released;
  logic [6:0]    read_gray;
  logic          read_enable;
  logic [5:0]    read_address;
  logic          read_fs;
  logic          read_mfs;
  logic [1023:0] read_data;
  logic          ready_q;

  // CLOCKS
  frm_clk_mux u_lane_clk_mux (
    .ck_lf     (ck_lf),
    .ck_ls     (ck_ls),
    .ck_scan   (ck_scan),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .ck_out    (lane_clock)
  );

  frm_scan_clk_sel u_core_clk_sel (
    .ck_func   (ck_core),
    .ck_scan   (ck_scan),
    .test_mode (test_mode),
    .ck_out    (core_clock)
  );

  frm_scan_clk_sel u_ring_clk_sel (
    .ck_func   (ck_ring),
    .ck_scan   (ck_scan),
    .test_mode (test_mode),
    .ck_out    (ring_clock)
  );

  // RING DOMAIN RESETS
  // Configuration resets only while the ring and lane resets are both applied.
  frm_rst_sync u_ring_rst_sync (
    .clk       (ring_clock),
    .rst_n_pin (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  frm_rst_sync u_ring_lane_rst_sync (
    .clk       (ring_clock),
    .rst_n_pin (rst_lane_n),
    .test_mode (test_mode),
    .rst_n     (ring_lane_rst_n)
  );

  assign ring_cfg_rst_n = ring_rst_n | ring_lane_rst_n;

  // LANE DOMAIN RESETS
  frm_rst_sync u_lane_rst_sync (
    .clk       (lane_clock),
    .rst_n_pin (rst_lane_n),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n)
  );

  frm_rst_sync u_lane_ring_rst_sync (
    .clk       (lane_clock),
    .rst_n_pin (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (lane_ring_rst_n)
  );

  assign lane_cfg_rst_n = lane_rst_n | lane_ring_rst_n;

  // CORE DOMAIN RESET
  frm_rst_sync u_core_rst_sync (
    .clk       (core_clock),
    .rst_n_pin (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // TOP RING NODE
  frm_top_ring u_top_ring (
    .clk           (ring_clock),
    .rst_n         (ring_rst_n),
    .cfg_rst_n     (ring_cfg_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_sop   (ring_in_sop),
    .ring_out_data (chain_data[3]),
    .ring_out_sop  (chain_sop[3]),
    .rate_sel      (rate_sel),
    .enable        (enable),
    .apply_request (apply_request),
    .apply_done    (apply_done),
    .wr_lock       (wr_lock),
    .overflow      (overflow),
    .arm           (arm),
    .released      (released),
    .target        (target)
  );

  // LANE PARTITIONS
  // The ring passes the top node, then u_lane3 down to u_lane0.
  frm_lane u_lane3 (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .line_data     (line_data[1023:768]),
    .line_valid    (line_valid[3]),
    .line_fs       (line_fs[3]),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data[1023:768]),
    .wr_valid      (wr_valid[7:6]),
    .wr_fs         (wr_fs[7:6]),
    .wr_mfs        (wr_mfs[7:6]),
    .wr_lock       (wr_lock[7:6]),
    .wr_mfas       (wr_mfas[63:48]),
    .ring_in_data  (chain_data[3]),
    .ring_in_sop   (chain_sop[3]),
    .ring_out_data (chain_data[2]),
    .ring_out_sop  (chain_sop[2])
  );

  frm_lane u_lane2 (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .line_data     (line_data[767:512]),
    .line_valid    (line_valid[2]),
    .line_fs       (line_fs[2]),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data[767:512]),
    .wr_valid      (wr_valid[5:4]),
    .wr_fs         (wr_fs[5:4]),
    .wr_mfs        (wr_mfs[5:4]),
    .wr_lock       (wr_lock[5:4]),
    .wr_mfas       (wr_mfas[47:32]),
    .ring_in_data  (chain_data[2]),
    .ring_in_sop   (chain_sop[2]),
    .ring_out_data (chain_data[1]),
    .ring_out_sop  (chain_sop[1])
  );

  frm_lane u_lane1 (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .line_data     (line_data[511:256]),
    .line_valid    (line_valid[1]),
    .line_fs       (line_fs[1]),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data[511:256]),
    .wr_valid      (wr_valid[3:2]),
    .wr_fs         (wr_fs[3:2]),
    .wr_mfs        (wr_mfs[3:2]),
    .wr_lock       (wr_lock[3:2]),
    .wr_mfas       (wr_mfas[31:16]),
    .ring_in_data  (chain_data[1]),
    .ring_in_sop   (chain_sop[1]),
    .ring_out_data (chain_data[0]),
    .ring_out_sop  (chain_sop[0])
  );

  frm_lane u_lane0 (
    .ck_lf         (ck_lf),
    .ck_ls         (ck_ls),
    .ck_ring       (ck_ring),
    .ck_scan       (ck_scan),
    .rst_lane_n    (rst_lane_n),
    .rst_ring_n    (rst_ring_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .line_data     (line_data[255:0]),
    .line_valid    (line_valid[0]),
    .line_fs       (line_fs[0]),
    .rate_sel      (rate_sel),
    .map_apply     (map_apply),
    .wr_data       (wr_data[255:0]),
    .wr_valid      (wr_valid[1:0]),
    .wr_fs         (wr_fs[1:0]),
    .wr_mfs        (wr_mfs[1:0]),
    .wr_lock       (wr_lock[1:0]),
    .wr_mfas       (wr_mfas[15:0]),
    .ring_in_data  (chain_data[0]),
    .ring_in_sop   (chain_sop[0]),
    .ring_out_data (ring_out_data),
    .ring_out_sop  (ring_out_sop)
  );

  // TOP SCAN CHAINS
  // Stitched after synthesis, so the outputs are tied low here.
  assign scan_out[19:16] = 4'd0;

  // ALIGNMENT AND MAP APPLY
  frm_align_ctrl u_align_ctrl (
    .clk           (lane_clock),
    .rst_n         (lane_rst_n),
    .cfg_rst_n     (lane_cfg_rst_n),
    .arm           (arm),
    .apply_request (apply_request),
    .wr_valid      (wr_valid),
    .wr_lock       (wr_lock),
    .wr_mfas       (wr_mfas),
    .armed         (armed),
    .target        (target),
    .target_before (target_before),
    .map_apply     (map_apply),
    .apply_done    (apply_done)
  );

  // READ POINTER INTO THE LANE DOMAIN
  frm_sync2 #(.WIDTH(7)) u_read_sync (
    .clk (lane_clock),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // WRITE CONTROL AND BUFFERS
  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic       write_enable;
    logic [5:0] write_address;

    frm_wr_ctrl u_wr_ctrl (
      .clk           (lane_clock),
      .rst_n         (lane_rst_n),
      .armed         (armed),
      .target_before (target_before),
      .read_gray     (read_gray_sync),
      .wr_valid      (wr_valid[s]),
      .wr_fs         (wr_fs[s]),
      .wr_mfas       (wr_mfas[8*s +: 8]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .align_flag    (align_flag[s]),
      .overflow      (overflow[s]),
      .write_gray    (write_gray[7*s +: 7])
    );

    frm_rbuf u_rbuf (
      .write_clk     (lane_clock),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (wr_data[128*s +: 128]),
      .read_clk      (core_clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[128*s +: 128])
    );
  end

  // RELEASE AND READ ISSUE
  frm_release u_release (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .wr_lock      (wr_lock),
    .enable       (enable),
    .align_flag   (align_flag),
    .overflow     (overflow),
    .write_gray   (write_gray),
    .target       (target),
    .ready_q      (ready_q),
    .arm          (arm),
    .released     (released),
    .read_gray    (read_gray),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_fs      (read_fs),
    .read_mfs     (read_mfs)
  );

  // ODU PORT
  frm_odu_out u_odu_out (
    .clk         (core_clock),
    .rst_n       (core_rst_n),
    .released    (released),
    .read_enable (read_enable),
    .read_fs     (read_fs),
    .read_mfs    (read_mfs),
    .read_data   (read_data),
    .ready_q     (ready_q),
    .odu_ready   (odu_ready),
    .odu_data    (odu_data),
    .odu_valid   (odu_valid),
    .odu_fs      (odu_fs),
    .odu_mfs     (odu_mfs)
  );

endmodule
