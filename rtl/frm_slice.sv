// One slice pipeline from the captured line word to the buffer write port.
module frm_slice #(
  parameter int SRC_WINDOW = 48
) (
  input  logic         clk,                      // ck_lane
  input  logic         rst_n,                    // lane domain, synchronous
  input  logic         rate_sel,                 // synchronized into the lane domain, 1 = FUNC600
  input  logic [127:0] line_data,                // from the capture registers
  input  logic         line_valid,
  input  logic         line_fs,
  input  logic [19:0]  committed_map,
  input  logic         map_apply,
  output logic [127:0] wr_data,                  // registered
  output logic         wr_valid,
  output logic         wr_fs,
  output logic         wr_mfs,
  output logic         wr_lock,
  output logic [7:0]   wr_mfas,
  output logic         in_frame,
  output logic         mf_lock,
  output logic [13:0]  fas_position,             // 16 x word index since line_fs + byte lane, held while in frame
  output logic         fifo_overflow,            // one-cycle event pulses
  output logic         window_overflow,
  output logic         frame_loss
);

  // FRAMER (STAGE 2)
  logic [127:0] framed_data;
  logic         framed_valid;
  logic         seed_now;
  logic         seed_next;
  logic [3:0]   seed_offset;
  logic         start;
  logic [3:0]   start_offset;

  frm_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .rate_sel     (rate_sel),
    .line_data    (line_data),
    .line_valid   (line_valid),
    .line_fs      (line_fs),
    .word_data    (framed_data),
    .word_valid   (framed_valid),
    .seed_now     (seed_now),
    .seed_next    (seed_next),
    .offset       (seed_offset),
    .start        (start),
    .start_offset (start_offset),
    .in_frame     (in_frame),
    .frame_loss   (frame_loss),
    .fas_position (fas_position)
  );

  // DESCRAMBLER (STAGE 3)
  logic [127:0] descrambled_data;
  logic         descrambled_valid;

  frm_descrambler u_descrambler (
    .clk               (clk),
    .rst_n             (rst_n),
    .word_data         (framed_data),
    .word_valid        (framed_valid),
    .seed_now          (seed_now),
    .seed_next         (seed_next),
    .offset            (seed_offset),
    .descrambled_data  (descrambled_data),
    .descrambled_valid (descrambled_valid)
  );

  // MULTIFRAME AND FIFO WRITE (STAGE 4)
  logic [127:0] fifo_data;
  logic         fifo_valid;
  logic         fifo_start;
  logic [3:0]   fifo_offset;
  logic [7:0]   fifo_mfas;
  logic         fifo_in_frame;
  logic         fifo_mf_lock;

  frm_mfas u_mfas (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_data     (descrambled_data),
    .word_valid    (descrambled_valid),
    .start         (start),
    .start_offset  (start_offset),
    .in_frame      (in_frame),
    .frame_loss    (frame_loss),
    .line_data     (fifo_data),
    .line_valid    (fifo_valid),
    .line_start    (fifo_start),
    .line_offset   (fifo_offset),
    .line_mfas     (fifo_mfas),
    .line_in_frame (fifo_in_frame),
    .line_mf_lock  (fifo_mf_lock),
    .mf_lock       (mf_lock)
  );

  // EXPANDER (STAGES 5 TO 7)
  frm_expander #(
    .SRC_WINDOW (SRC_WINDOW)
  ) u_expander (
    .clk             (clk),
    .rst_n           (rst_n),
    .rate_sel        (rate_sel),
    .committed_map   (committed_map),
    .map_apply       (map_apply),
    .line_data       (fifo_data),
    .line_valid      (fifo_valid),
    .line_start      (fifo_start),
    .line_offset     (fifo_offset),
    .line_mfas       (fifo_mfas),
    .line_in_frame   (fifo_in_frame),
    .line_mf_lock    (fifo_mf_lock),
    .wr_data         (wr_data),
    .wr_valid        (wr_valid),
    .wr_fs           (wr_fs),
    .wr_mfs          (wr_mfs),
    .wr_lock         (wr_lock),
    .wr_mfas         (wr_mfas),
    .fifo_overflow   (fifo_overflow),
    .window_overflow (window_overflow)
  );

endmodule
