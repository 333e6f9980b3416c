// Lane partition holding two slice pipelines, its ring node and its lane clock mux
module frm_lane #(
  parameter int SRC_WINDOW = 32
) (
  input  logic         ck_lf,
  input  logic         ck_ls,
  input  logic         ck_ring,
  input  logic         ck_scan,
  input  logic         rst_lane_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,            // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic [255:0] line_data,
  input  logic         line_valid,
  input  logic         line_fs,
  input  logic         rate_sel,           // ring domain, static in traffic
  input  logic         map_apply,          // top lane domain, one cycle
  output logic [255:0] wr_data,
  output logic [1:0]   wr_valid,
  output logic [1:0]   wr_fs,
  output logic [1:0]   wr_mfs,
  output logic [1:0]   wr_lock,
  output logic [15:0]  wr_mfas,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_sop,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_sop
);

  logic         ck_lane;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_lane_rst_n;
  logic         ring_cfg_rst_n;
  logic         lane_rst_n;
  logic         lane_ring_rst_n;
  logic         lane_cfg_rst_n;
  logic         rate_sel_sync;
  logic [255:0] line_data_q;
  logic         line_valid_q;
  logic         line_fs_q;
  logic [19:0]  staged_map_a;
  logic [19:0]  staged_map_b;
  logic [19:0]  committed_map_a;
  logic [19:0]  committed_map_b;
  logic [1:0]   in_frame;
  logic [1:0]   mf_lock;
  logic [13:0]  fas_position_a;
  logic [13:0]  fas_position_b;
  logic [1:0]   fifo_overflow;
  logic [1:0]   window_overflow;
  logic [1:0]   frame_loss;

  // CLOCKS
  frm_clk_mux u_lane_clk_mux (
    .ck_lf     (ck_lf),
    .ck_ls     (ck_ls),
    .ck_scan   (ck_scan),
    .rate_sel  (rate_sel),
    .test_mode (test_mode),
    .ck_out    (ck_lane)
  );

  frm_scan_clk_sel u_ring_clk_sel (
    .ck_func   (ck_ring),
    .ck_scan   (ck_scan),
    .test_mode (test_mode),
    .ck_out    (ring_clk)
  );

  // RING DOMAIN RESETS
  frm_rst_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  frm_rst_sync u_ring_lane_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (rst_lane_n),
    .test_mode (test_mode),
    .rst_n     (ring_lane_rst_n)
  );

  // Configuration resets only while both reset pins are low.
  assign ring_cfg_rst_n = ring_rst_n | ring_lane_rst_n;

  // LANE DOMAIN RESETS
  frm_rst_sync u_lane_rst_sync (
    .clk       (ck_lane),
    .rst_n_pin (rst_lane_n),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n)
  );

  frm_rst_sync u_lane_ring_rst_sync (
    .clk       (ck_lane),
    .rst_n_pin (rst_ring_n),
    .test_mode (test_mode),
    .rst_n     (lane_ring_rst_n)
  );

  assign lane_cfg_rst_n = lane_rst_n | lane_ring_rst_n;

  // RATE SELECT
  frm_sync2 #(.WIDTH(1)) u_rate_sync (
    .clk (ck_lane),
    .d   (rate_sel),
    .q   (rate_sel_sync)
  );

  // LINE CAPTURE
  // No reset here, so the line ports reach the flops through buffers only.
  // The slices behind them are held in reset instead.
  always_ff @(posedge ck_lane) begin
    line_data_q  <= line_data;
    line_valid_q <= line_valid;
    line_fs_q    <= line_fs;
  end

  // COMMITTED MAPS
  // Loaded from the staged maps in the ring domain. Writes to the staged maps
  // are refused while an apply is pending, so they are stable at map_apply.
  always_ff @(posedge ck_lane) begin
    if (!lane_cfg_rst_n) begin
      committed_map_a <= 20'hfffff;
      committed_map_b <= 20'hfffff;
    end else if (map_apply) begin
      committed_map_a <= staged_map_a;
      committed_map_b <= staged_map_b;
    end
  end

  // SLICES
  frm_slice #(.SRC_WINDOW(SRC_WINDOW)) u_slice_a (
    .clk             (ck_lane),
    .rst_n           (lane_rst_n),
    .rate_sel        (rate_sel_sync),
    .line_data       (line_data_q[127:0]),
    .line_valid      (line_valid_q),
    .line_fs         (line_fs_q),
    .committed_map   (committed_map_a),
    .map_apply       (map_apply),
    .wr_data         (wr_data[127:0]),
    .wr_valid        (wr_valid[0]),
    .wr_fs           (wr_fs[0]),
    .wr_mfs          (wr_mfs[0]),
    .wr_lock         (wr_lock[0]),
    .wr_mfas         (wr_mfas[7:0]),
    .in_frame        (in_frame[0]),
    .mf_lock         (mf_lock[0]),
    .fas_position    (fas_position_a),
    .fifo_overflow   (fifo_overflow[0]),
    .window_overflow (window_overflow[0]),
    .frame_loss      (frame_loss[0])
  );

  frm_slice #(.SRC_WINDOW(SRC_WINDOW)) u_slice_b (
    .clk             (ck_lane),
    .rst_n           (lane_rst_n),
    .rate_sel        (rate_sel_sync),
    .line_data       (line_data_q[255:128]),
    .line_valid      (line_valid_q),
    .line_fs         (line_fs_q),
    .committed_map   (committed_map_b),
    .map_apply       (map_apply),
    .wr_data         (wr_data[255:128]),
    .wr_valid        (wr_valid[1]),
    .wr_fs           (wr_fs[1]),
    .wr_mfs          (wr_mfs[1]),
    .wr_lock         (wr_lock[1]),
    .wr_mfas         (wr_mfas[15:8]),
    .in_frame        (in_frame[1]),
    .mf_lock         (mf_lock[1]),
    .fas_position    (fas_position_b),
    .fifo_overflow   (fifo_overflow[1]),
    .window_overflow (window_overflow[1]),
    .frame_loss      (frame_loss[1])
  );

  // RING NODE
  frm_lane_ring u_ring (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .cfg_rst_n       (ring_cfg_rst_n),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_sop     (ring_in_sop),
    .ring_out_data   (ring_out_data),
    .ring_out_sop    (ring_out_sop),
    .staged_map_a    (staged_map_a),
    .staged_map_b    (staged_map_b),
    .lane_clk        (ck_lane),
    .lane_cfg_rst_n  (lane_cfg_rst_n),
    .map_apply       (map_apply),
    .committed_map_a (committed_map_a),
    .committed_map_b (committed_map_b),
    .in_frame        (in_frame),
    .mf_lock         (mf_lock),
    .fas_position_a  (fas_position_a),
    .fas_position_b  (fas_position_b),
    .fifo_overflow   (fifo_overflow),
    .window_overflow (window_overflow),
    .frame_loss      (frame_loss)
  );

  // SCAN
  assign scan_out = 4'd0;

endmodule
